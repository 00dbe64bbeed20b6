source [file join [file dirname [info script]] result.tcl]
set corner [string toupper $::env(TARGET_CORNER)]
set name clock_[string tolower $corner]
if {$corner ni {SS TT FF}} {
  record $name 0 "corner $corner is none of SS, TT and FF"
}

set insertion_limit 350.0
set skew_limit 80.0

# timing views at one corner
# A second corner in the same session mixes its delays into this one, so
# each corner runs in an openroad session of its own. The fakeram views are
# typical only and serve every corner.
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
foreach vt {RVT LVT SLVT} {
  foreach group {AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz
                 OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
                 SEQ_${vt}_${corner}_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[subst $group]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
need_database $name
set block [ord::get_db_block]

# every timed cell has a view
set missing {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell [$master getName]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(FILLER|TAPCELL|DECAP)} $cell]} {
    continue
  }
  if {![dict exists $missing $cell] && [llength [get_lib_cells -quiet */$cell]] == 0} {
    dict set missing $cell 1
  }
}
if {[dict size $missing]} {
  record $name 0 "no $corner timing view for [join [dict keys $missing] {, }]"
}

# functional constraints with the port's driving cell
# The OCV derates are removed, so that the figures are the nominal latency
# at this corner.
source $project/constraints/func.sdc
unset_timing_derate
set_propagated_clock [all_clocks]

# parasitics, from a SPEF, from the routed wires or from placement
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set spef ""
if {[info exists ::env(TARGET_SPEF)]} {
  set spef $::env(TARGET_SPEF)
}
if {$spef ne ""} {
  if {![file isfile $spef]} {
    record $name 0 "no SPEF at $spef"
  }
  read_spef $spef
  set parasitics "parasitics from [file tail $spef]"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef [file rootname [result_path $name]].spef
  file mkdir [file dirname $spef]
  write_spef $spef
  read_spef $spef
  set parasitics "extracted parasitics"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
puts "parasitics: $parasitics"

# register clock pins, flops and SRAM macros alike
set core_pins [all_registers -clock core_clk -edge_triggered -clock_pins]
set clocked {}
foreach pin [concat $core_pins [all_registers -clock ring_clk -edge_triggered -clock_pins]] {
  dict set clocked [get_full_name $pin] 1
}
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![dict exists $clocked [get_full_name $pin]]} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $core_pins] == 0} {
  record $name 0 "no register clock pin on core_clk"
}

# The edge that triggers each cell is read from its clock-to-output arcs.
proc active_edge {pin} {
  set found ""
  set edges [sta::Vertex_out_edge_iterator [lindex [$pin vertices] 0]]
  while {[sta::VertexOutEdgeIterator_has_next $edges]} {
    set edge [sta::VertexOutEdgeIterator_next $edges]
    if {[sta::Edge_role $edge] eq "Reg Clk to Q"} {
      set found [sta::TimingArc_from_edge_name [lindex [sta::Edge_timing_arcs $edge] 0]]
      break
    }
  }
  sta::VertexOutEdgeIterator_finish $edges
  return $found
}

# latency of the active edge at every pin
set clock [sta::find_clock core_clk]
set edge_time(rise) [expr {[lindex [sta::Clock_waveform $clock] 0] / [sta::unit_scale time]}]
set edge_time(fall) [expr {[lindex [sta::Clock_waveform $clock] 1] / [sta::unit_scale time]}]
set latencies {}
set undecided {}
foreach pin $core_pins {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {![info exists edge_of($cell)]} {
    set edge_of($cell) [active_edge $pin]
  }
  set edge $edge_of($cell)
  if {$edge ni {rise fall}} {
    lappend undecided "[get_full_name $pin] (no clock-to-output arc)"
    continue
  }
  set arrival [get_property $pin arrival_max_$edge]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    lappend undecided "[get_full_name $pin] (arrival $arrival)"
    continue
  }
  lappend latencies [list [expr {$arrival - $edge_time($edge)}] [get_full_name $pin]]
}
set latencies [lsort -real -index 0 $latencies]
foreach entry [lrange $latencies 0 4] {
  puts [format "earliest %8.1f ps %s" {*}$entry]
}
foreach entry [lrange $latencies end-4 end] {
  puts [format "latest   %8.1f ps %s" {*}$entry]
}

# In a built tree most register clock pins hang on a buffer.
set port_net [[$block findBTerm core_clk] getNet]
set on_port 0
set buffered 0
set clock_nets {}
foreach pin $core_pins {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq $port_net} {
    incr on_port
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [regexp {^(BUF|CKINV|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
    incr buffered
  }
  dict set clock_nets $net 1
}

# every net of the clock network has parasitics
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation \n] {
  if {[regexp {^ (\S+)$} $line -> driver]} {
    dict set unannotated $driver 1
  }
}
set pending [dict keys $clock_nets]
set seen {}
set bare {}
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[dict exists $seen $net]} {
    continue
  }
  dict set seen $net 1
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set label [join [lmap bterm [$net getBTerms] {$bterm getName}]]
  } else {
    set label [[$driver getInst] getName]/[[$driver getMTerm] getName]
  }
  if {[dict exists $unannotated $label]} {
    lappend bare $label
  }
  if {$driver ne "NULL"} {
    foreach input {A CLK} {
      set iterm [[$driver getInst] findITerm $input]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
}
puts "clock pins: [llength $core_pins] on core_clk, $buffered behind a buffer, $on_port on the port net, [llength $unclocked] on no clock"
puts "clock nets: [dict size $seen], [llength $bare] without parasitics"

# path-based skew, for information
report_clock_skew -setup

# verdict
set missed {}
if {[llength $latencies]} {
  set earliest [lindex $latencies 0 0]
  set latest [lindex $latencies end 0]
  set text [format "insertion %.1f ps (at most %.0f), skew %.1f ps (at most %.0f) over %d clock pins at %s without OCV derates, %s" \
    $latest $insertion_limit [expr {$latest - $earliest}] $skew_limit [llength $latencies] $corner $parasitics]
  if {$latest > $insertion_limit} {
    lappend missed "insertion over its limit"
  }
  if {$latest - $earliest > $skew_limit} {
    lappend missed "skew over its limit"
  }
} else {
  set text "no latency at any of [llength $core_pins] clock pins at $corner, $parasitics"
  lappend missed "nothing measured"
}
if {2 * $buffered < [llength $core_pins]} {
  lappend missed "no clock tree ($buffered register clock pins behind a buffer, $on_port on the core_clk port net)"
}
if {[llength $undecided]} {
  lappend missed "[llength $undecided] pins undecided, first [lindex $undecided 0]"
}
if {[llength $unclocked]} {
  lappend missed "[llength $unclocked] register clock pins on no clock, first [lindex $unclocked 0]"
}
if {[llength $bare]} {
  lappend missed "[llength $bare] clock nets without parasitics, first driven by [lindex $bare 0]"
}
if {[llength $missed]} {
  append text ", " [join $missed ", "]
}
record $name [expr {[llength $missed] == 0}] $text
