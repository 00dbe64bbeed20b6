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
read_db $build/finish/band_detector.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M5-M6
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20
set block [ord::get_db_block]
file mkdir $build/eco

# parasitics of the routed wires, extracted by the finish stage
read_spef -corner ss $build/finish/band_detector.spef
read_spef -corner ff $build/finish/band_detector.spef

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

proc slack_row {stage} {
  set row [list $stage]
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
      lappend row [sta::format_time [sta::worst_slack_scene $scene $side] 1] \
        [sta::format_time [sta::total_negative_slack_scene_cmd $scene $side] 1]
    }
  }
  return [format "%-8s ss setup %8s %10s hold %8s %10s  ff setup %8s %10s hold %8s %10s" {*}$row]
}

set report [open $build/reports/eco.rpt w]
puts $report [slack_row before]
flush $report
set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]
set hold [expr {min([sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] min]], \
  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]])}]
if {$setup >= 0 && $hold >= 0 && $::env(ECO_HOOK) eq ""} {
  puts $report "no violation, no change"
  close $report
  file copy -force $build/finish/band_detector.odb $build/eco/routed.odb
  exit
}

# cells as they were
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# repair on the extracted wires
# Setup is mended by sizing and pin swaps alone, because the moves that add
# or remove buffers build their nets from the stored guides, and those no
# longer match every routed net (RSZ-0074, and crashes).
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffering -skip_buffer_removal \
  -skip_gate_cloning
set hold_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_R}]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
set_dont_use $hold_cells

# a grade's own hold repair
if {$::env(ECO_HOOK) ne ""} {
  source $::env(ECO_HOOK)
}

# Unchanged cells are locked around legalization, so that only new and
# resized cells move.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend changed $inst
  } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
# New and resized cells keep one site clear on each side of their own, so
# that they do not abut a neighbour's pins. This alone did not stop the
# router's DRT-1231 below.
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement

# The router keeps the wires of every net that is not torn up here.
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $build/reports/congestion_eco.rpt
puts $report "[llength $changed] cells added or resized, [dict size $nets] nets rerouted"
foreach inst $changed {
  set name [$inst getName]
  set was [expr {[dict exists $before $name] ? [dict get $before $name] : "new"}]
  lassign [$inst getLocation] x y
  puts $report [format "  %-60s %-24s was %-24s at %.3f %.3f" $name [[$inst getMaster] getName] $was \
    [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
}
flush $report

# The router can stop on a pin with no access point (DRT-1231), on an
# instance that the repair did not touch. The wires of every net on that
# instance are then torn up too, and it runs again, up to four times.
proc failed_pins {text} {
  set pins {}
  foreach {all pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    lappend pins $pin
  }
  return $pins
}
proc tear_up_instance {block pin} {
  set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $name]]
  }
  if {$inst eq "NULL"} {
    error "no instance $name for the pin without access $pin"
  }
  set torn {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend torn [$net getName]
    }
  }
  return $torn
}
set attempt 0
while {1} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1} message]
  set text [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins [failed_pins $text]
  if {[incr attempt] > 4 || [llength $pins] == 0} {
    close $report
    error "ECO detailed route stopped: $message"
  }
  foreach pin $pins {
    set torn [tear_up_instance $block $pin]
    puts $report "detailed route stopped on $pin without access point; torn up: $torn"
  }
  flush $report
}
set antennas [check_antennas -report_file $build/reports/eco_antenna.rpt]
for {set round 0} {$antennas > 0 && $round < 3} {incr round} {
  repair_antennas -iterations 5 -ratio_margin 20
  detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1
  set antennas [check_antennas -report_file $build/reports/eco_antenna.rpt]
}

set markers 0
foreach category [$block getMarkerCategories] {
  incr markers [$category getMarkerCount]
}
puts $report "router markers $markers, antenna violations $antennas"
if {$markers > 0 || $antennas > 0 || ![design_is_routed]} {
  close $report
  write_db $build/eco/failed.odb
  error "$markers router markers and $antennas antenna violations after the ECO route"
}
write_db $build/eco/routed.odb

# slack on the new wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco/extracted.spef
read_spef -corner ss $build/eco/extracted.spef
read_spef -corner ff $build/eco/extracted.spef
puts $report [slack_row after]
close $report
