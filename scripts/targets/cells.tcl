source [file join [file dirname [info script]] result.tcl]
need_database cells
set block [ord::get_db_block]

set slvt_limit 28.0
set gated_limit 92.0

# cells that count
set cells 0
set slvt 0
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
  if {[regexp {^(DFF|SDF|ASYNC_DFF)} $name]} {
    lappend flops $inst
  }
}
if {$cells == 0 || [llength $flops] == 0} {
  record cells 0 "$cells cells and [llength $flops] flops in $database"
}

# A flop is gated when its clock pin traces back, through buffers and
# inverters only, to the output of an ICG cell. Any other driver, a port or a
# trace deeper than 64 cells counts as ungated.
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return none
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [expr {[llength [$net getBTerms]] ? "port" : "undriven"}]
    }
    set name [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $name]} {
      return gate
    }
    if {![regexp {^(BUF|CKINV|INV|HB)} $name]} {
      return $name
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      return $name
    }
    set net [$input getNet]
  }
  return deep
}

set gated 0
set sources {}
foreach inst $flops {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} {
    record cells 0 "flop [$inst getName] has no CLK pin"
  }
  set source [clock_source $clock]
  if {$source eq "gate"} {
    incr gated
  } else {
    dict incr sources $source
    if {[dict get $sources $source] <= 5} {
      puts "ungated [$inst getName] ($source)"
    }
  }
}
dict for {source count} $sources {
  puts "ungated flops from $source: $count"
}

# verdict
set slvt_share [expr {100.0 * $slvt / $cells}]
set gated_share [expr {100.0 * $gated / [llength $flops]}]
set text [format "SLVT %.1f%% (%d of %d cells, at most %.0f%%), gated flops %.1f%% (%d of %d, at least %.0f%%)" \
  $slvt_share $slvt $cells $slvt_limit $gated_share $gated [llength $flops] $gated_limit]
set missed {}
if {$slvt_share > $slvt_limit} {
  lappend missed "SLVT share over its limit"
}
if {$gated_share < $gated_limit} {
  lappend missed "gated share under its limit"
}
if {[llength $missed]} {
  append text ", " [join $missed ", "]
}
record cells [expr {[llength $missed] == 0}] $text
