set database $::env(SHIFT_DB)
set output $::env(SHIFT_OUTPUT)
set fault [expr {[info exists ::env(SHIFT_FAULT)] ? $::env(SHIFT_FAULT) : ""}]
set platform $::env(FLOW_HOME)/platforms/asap7

if {![file exists $database]} {
  puts "SCAN SHIFT FAIL: no database $database"
  exit 1
}
file mkdir $output

# every corner view is the same function, so the slow one alone is read
source $platform/liberty_suppressions.tcl
suppress_message ORD 2056
foreach path [glob $platform/lib/NLDM/asap7sc7p5t_*_{R,L,SL}VT_SS_*.lib* $platform/lib/NLDM/fakeram_256x*.lib] {
  read_liberty $path
}
read_db $database
set block [ord::get_db_block]

# buffer, inverter or neither, from the Liberty function of the output
set stage_kinds {}
proc stage_kind {master} {
  global stage_kinds
  set name [$master getName]
  if {[dict exists $stage_kinds $name]} {
    return [dict get $stage_kinds $name]
  }
  set cell [get_lib_cells -quiet */$name]
  if {[llength $cell] == 0} {
    error "no Liberty cell for $name"
  }
  set inputs 0
  set function ""
  foreach pin [get_lib_pins -of_objects [lindex $cell 0]] {
    switch [get_property $pin direction] {
      input {incr inputs}
      output {set function [$pin function]}
    }
  }
  set kind ""
  if {$inputs == 1 && $function eq "A"} {
    set kind buffer
  } elseif {$inputs == 1 && $function eq "!A"} {
    set kind inverter
  }
  dict set stage_kinds $name $kind
  return $kind
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# scan inputs and scan_out ports that a net reaches through buffers and
# inverters, each with the inversions on the way
proc chain_loads {net inversions depth} {
  if {$net eq "NULL" || $depth > 64} {
    return {}
  }
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list [$bterm getName] $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list $iterm $inversions]
      continue
    }
    set kind [stage_kind [$inst getMaster]]
    if {$kind ne ""} {
      set next [expr {$inversions + ($kind eq "inverter")}]
      lappend found {*}[chain_loads [output_net $inst] $next [expr {$depth + 1}]]
    }
  }
  return $found
}

proc clock_root {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return none
    }
    if {[$driver findITerm GCLK] ne "NULL"} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[stage_kind [$driver getMaster]] ne ""} {
      set net [[$driver findITerm A] getNet]
    } else {
      return none
    }
  }
  return none
}

# trace each chain from its scan_in port
set chains 16
set errors {}
set scan_in_pins {}
set orders {}
set records {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set flops {}
  set seen {}
  set inverters 0
  set inverting_flops 0
  set clocks {}
  set end none
  while {1} {
    set loads [chain_loads $net 0 0]
    set from [expr {[llength $flops] == 0 ? "scan_in\[$chain\]" : [lindex $flops end]}]
    if {[llength $loads] != 1} {
      lappend errors "chain $chain: [llength $loads] scan loads after $from"
      break
    }
    lassign [lindex $loads 0] load inversions
    incr inverters $inversions
    if {![string match *dbITerm* $load]} {
      set end $load
      break
    }
    set flop [$load getInst]
    set name [$flop getName]
    if {[dict exists $seen $name]} {
      lappend errors "chain $chain: loop at $name"
      break
    }
    dict set seen $name 1
    lappend flops $name
    dict set scan_in_pins $name $load
    dict set clocks [clock_root [[$flop findITerm CLK] getNet]] 1
    if {[$flop findITerm QN] ne "NULL"} {
      incr inverting_flops
      set net [[$flop findITerm QN] getNet]
    } else {
      set net [[$flop findITerm Q] getNet]
    }
  }
  set expected [expr {$chain == $chains - 1 ? "ring_clk" : "core_clk"}]
  set clocks [lsort [dict keys $clocks]]
  if {$end ne "scan_out\[$chain\]"} {
    lappend errors "chain $chain: ends at $end"
  }
  if {$clocks ne $expected} {
    lappend errors "chain $chain: clocked by [join $clocks {, }], not $expected"
  }
  set parity [expr {($inverting_flops + $inverters) % 2}]
  lappend orders $flops
  lappend records [list $chain [llength $flops] $inverters $parity [join $clocks ,] \
    [lindex $flops 0] [lindex $flops end]]
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    incr scan_flops
  }
}
set chained [dict size $scan_in_pins]

set report [open $output/chains.rpt w]
puts $report "database $database"
puts $report "scan flops $scan_flops, in chains $chained"
puts $report [format "%-5s %6s %9s %7s %-8s %s" chain length inverters parity clock "first, last"]
foreach record $records {
  lassign $record chain length inverters parity clock first last
  puts $report [format "%-5d %6d %9d %7d %-8s %s, %s" $chain $length $inverters $parity $clock $first $last]
}
foreach line $errors {
  puts $report "error $line"
}
close $report

set table [open $output/chains.txt w]
foreach record $records {
  puts $table [join [lrange $record 0 3]]
}
close $table

if {[llength $errors] > 0} {
  foreach line $errors {
    puts "SCAN SHIFT FAIL: $line"
  }
  exit 1
}
puts "chains traced: $chains, $chained of $scan_flops scan flops"

# faults for scan-shift-fails
# both change the netlist alone, after the expected chains are written
switch $fault {
  "" {}
  swap {
    set first [dict get $scan_in_pins [lindex $orders 0 99]]
    set second [dict get $scan_in_pins [lindex $orders 1 299]]
    set first_net [$first getNet]
    set second_net [$second getNet]
    $first disconnect
    $second disconnect
    $first connect $second_net
    $second connect $first_net
    puts "fault: scan inputs of chain 0 flop 100 and chain 1 flop 300 swapped"
  }
  bypass {
    set skipped [dict get $scan_in_pins [lindex $orders 15 9]]
    set follower [dict get $scan_in_pins [lindex $orders 15 10]]
    $follower disconnect
    $follower connect [$skipped getNet]
    puts "fault: chain 15 flop 10 bypassed"
  }
  default {
    puts "SCAN SHIFT FAIL: unknown fault $fault"
    exit 1
  }
}

# netlist without taps, fillers and decaps
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0 && [$master getName] ni $physical} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $output/netlist.v
puts "netlist written without [join $physical {, }]"
