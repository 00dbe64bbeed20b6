set eco_name eco3
source [file dirname [info script]]/eco_session.tcl

proc master_is {inst_name master} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    error "$inst_name is not a $master"
  }
  return $inst
}

# the hold
# Release 1.1's hold gate ORs search_busy with a NAND of the QN of the
# tracker's three count flops. Its count input moves to wake_tracker, which
# synthesis built as the inverted AND of the same three QN and staged's QN,
# so that a table write also waits while a result is staged. The NAND is then
# unloaded and is removed with its net.
set hold_gate [master_is eco1_hold_gate OR2x2_ASAP7_75t_R]
set count_gate [master_is eco1_count_gate NAND3x1_ASAP7_75t_R]
set count_net [expect_net eco1_hold_gate B eco1_count_pending]
expect_net eco1_count_gate Y eco1_count_pending
if {[llength [$count_net getITerms]] != 2 || [llength [$count_net getBTerms]] != 0} {
  error "eco1_count_pending has loads other than eco1_hold_gate/B"
}
set flop_nets {}
foreach flop {update_captured update_delayed update_pending staged} {
  lappend flop_nets [[pin_of "u_band_tracker/$flop\$_SDFF_PN0_" QN] getNet]
}
set count_inputs [lmap pin {A B C} {[pin_of eco1_count_gate $pin] getNet}]
if {[lsort $count_inputs] ne [lsort [lrange $flop_nets 0 2]]} {
  error "eco1_count_gate's inputs are not the QN of the three count flops"
}
set wake_net [$block findNet wake_tracker]
if {$wake_net eq "NULL"} {
  error "no net wake_tracker"
}
set wake_driver [lmap iterm [$wake_net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
if {[llength $wake_driver] != 1 || ![string match INVx* [[[lindex $wake_driver 0] getMaster] getName]]} {
  error "wake_tracker is not driven by one inverter"
}
set and_net [[[lindex $wake_driver 0] findITerm A] getNet]
set and_gate [lmap iterm [$and_net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
if {[llength $and_gate] != 1 || ![string match AND4x* [[[lindex $and_gate 0] getMaster] getName]]} {
  error "wake_tracker's inverter is not driven by one AND4"
}
set and_inputs [lmap pin {A B C D} {[[lindex $and_gate 0] findITerm $pin] getNet}]
if {[lsort $and_inputs] ne [lsort $flop_nets]} {
  error "wake_tracker is not the OR of the three count flops and staged"
}

set hold_input [$hold_gate findITerm B]
$hold_input disconnect
$hold_input connect $wake_net
lassign [$count_gate getLocation] removed_x removed_y
odb::dbInst_destroy $count_gate
if {[$count_net getWire] ne "NULL"} {
  odb::dbWire_destroy [$count_net getWire]
}
odb::dbNet_destroy $count_net
set changed_nets [list $wake_net {*}$count_inputs]
global_connect
check_placement

source [file dirname [info script]]/eco_route.tcl

# report
puts $report "cells added"
puts $report "cells removed"
puts $report [format "  %-40s %-24s at %.3f %.3f" eco1_count_gate NAND3x1_ASAP7_75t_R \
  [expr {$removed_x / double($micron)}] [expr {$removed_y / double($micron)}]]
puts $report "cells rewired"
puts $report [format "  %-40s B from eco1_count_pending to wake_tracker" eco1_hold_gate]
puts $report "nets routed"
foreach name $routed_names {
  puts $report "  $name"
}
puts $report "router check markers $markers, antenna violations $antennas"
if {$markers != 0 || $antennas > 0 || ![design_is_routed]} {
  close $report
  write_db $build/eco/failed.odb
  error "$markers markers and $antennas antenna violations after the ECO route"
}
write_db $build/eco/routed.odb

# slack on the new wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco/extracted.spef
read_spef -corner ss $build/eco/extracted.spef
read_spef -corner ff $build/eco/extracted.spef
set ::clock_tree_built 1
source [file dirname [info script]]/../constraints/func.sdc
foreach corner {ss ff} {
  foreach side {max min} {
    puts $report "$corner [expr {$side eq "max" ? "setup" : "hold"}] worst [sta::format_time \
      [sta::worst_slack_scene [sta::find_scene $corner] $side] 1] ps"
  }
}
report_checks -through [get_pins eco1_hold_gate/Y] -path_delay max -scenes ss -format full_clock_expanded \
  > $build/reports/eco3_paths.rpt
report_checks -through [get_pins eco1_hold_gate/Y] -path_delay min -scenes ff -format full_clock_expanded \
  >> $build/reports/eco3_paths.rpt
close $report
