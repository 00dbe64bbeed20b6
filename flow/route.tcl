set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD_DIR)

source $platform/liberty_suppressions.tcl
define_corners ss ff
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner ss $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner ff $lib
}
read_db $build/cts/band_detector.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
source $::env(FLOW_SDC)
# scan_en and test_mode are held by case analysis in both sign-off modes, so
# no path from them is timed there. Their setup check at 1 GHz is left out
# of repair, which would otherwise grow the scan enable tree. Hold stays.
set_false_path -setup -from [get_ports {scan_en test_mode}]
# LVT serves the flops and the clock tree, and repair too where REPAIR_LVT is 1
if {!$::env(REPAIR_LVT)} {
  set_dont_use [get_lib_cells */*_ASAP7_75t_L]
}
foreach pattern $::env(DONT_USE_CELLS) {
  set_dont_use [get_lib_cells */$pattern]
}

proc worst_slack {corner side} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
}

proc report_slack {channel stage} {
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    set figures {}
    foreach side {max min} {
      lappend figures [sta::format_time [sta::worst_slack_scene $scene $side] 1] \
        [sta::format_time [sta::total_negative_slack_scene_cmd $scene $side] 1]
    }
    puts $channel [format "%s %s setup wns %s tns %s hold wns %s tns %s" $stage $corner {*}$figures]
  }
}

set report [open $build/reports/route.rpt w]
file mkdir $build/grt

# layers
# Clock nets stay on M5 and M6, which the tree was estimated on.
set_routing_layers -signal M2-M7 -clock M5-M6
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20

# global route
# On overflow the database is kept for the congestion map, and the stage stops.
pin_access
if {[catch {global_route -congestion_iterations 100 \
    -congestion_report_file $build/reports/congestion.rpt -verbose} message]} {
  write_db $build/grt/failed.odb
  error $message
}
estimate_parasitics -global_routing
report_slack $report "global route"
flush $report

# repair against global route wires
# Slew and capacitance keep 10% in hand, because the routed design read up
# to 325.6 ps against the 320 ps limit on extracted wires after a repair
# with none.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100
set hold_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_R}]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 15 -max_buffer_percent 40
set_dont_use $hold_cells
global_route -start_incremental

# ring hold padding
# A ring_clk input with under 25 ps of hold at FF here gets HB4xp67 cells
# ahead of it, counted at 35 ps a cell. The routed design read 16 ps less
# hold than this estimate on ring_in_data[3] to ring_config[11], and missed
# by 1.1 ps. The ring clock's 10 ns period leaves setup untouched.
set block [ord::get_db_block]
set hold_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
set padding_cells 0
foreach pin [all_registers -clock ring_clk -data_pins] {
  set slack [get_property $pin slack_min]
  if {$slack eq "" || $slack >= 25.0} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  set from [$iterm getNet]
  for {set i 0} {$i < int(ceil((25.0 - $slack) / 35.0))} {incr i} {
    incr padding_cells
    set cell [odb::dbInst_create $block $hold_master ring_route_hold_$padding_cells]
    set to [odb::dbNet_create $block ring_route_hold_net_$padding_cells]
    [$cell findITerm A] connect $from
    [$cell findITerm Y] connect $to
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set from $to
  }
  $iterm disconnect
  $iterm connect $from
}
puts $report "ring hold padding: $padding_cells cells"

# a grade's own repair against global route wires
if {$::env(ROUTE_HOOK) ne ""} {
  source $::env(ROUTE_HOOK)
}
detailed_placement -max_displacement {1000 200}
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt
check_placement
estimate_parasitics -global_routing
report_slack $report "repaired"
flush $report
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew capacitance fanout}
write_db $build/grt/band_detector.odb

# Detailed routing starts only within 50 ps of setup, since the router does
# not mend timing and a larger miss needs a change ahead of it.
set setup [worst_slack ss max]
if {$setup < -50} {
  close $report
  error "setup misses by [format %.1f [expr {-$setup}]] ps after global route"
}

# antennas
if {[check_antennas -report_file $build/reports/antenna_grt.rpt] > 0} {
  repair_antennas -iterations 5 -ratio_margin 20
  check_placement
}

# detailed route
detailed_route -output_drc $build/reports/route_drc.rpt \
  -verbose 1
set antennas [check_antennas -report_file $build/reports/antenna.rpt]
for {set round 0} {$antennas > 0 && $round < 3} {incr round} {
  repair_antennas -iterations 5 -ratio_margin 20
  detailed_route -output_drc $build/reports/route_drc.rpt \
    -verbose 1
  set antennas [check_antennas -report_file $build/reports/antenna.rpt]
}

# markers left by the router
set markers 0
foreach marker [[ord::get_db_block] getMarkerCategories] {
  incr markers [$marker getMarkerCount]
}
# A route with markers or antenna faults is kept, so that sign-off lists
# every miss, but an unrouted net stops the stage.
puts $report "router markers $markers, antenna violations $antennas"
close $report
if {![design_is_routed]} {
  write_db $build/route/failed.odb
  error "nets left unrouted after detailed route"
}
write_db $build/route/band_detector.odb
