set stage_input $::env(BUILD_DIR)/scan/band_detector.odb
source [file join [file dirname [info script]] load.tcl]
read_sdc $project/constraints/func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# a grade's own cells placed ahead of global placement
if {[info exists ::env(PLACE_START_HOOK)] && $::env(PLACE_START_HOOK) ne ""} {
  source $::env(PLACE_START_HOOK)
}

# global placement
set modes {}
if {$::env(PLACE_TIMING_DRIVEN)} {
  lappend modes -timing_driven
}
if {$::env(PLACE_ROUTABILITY_DRIVEN)} {
  lappend modes -routability_driven
}
global_placement {*}$modes -density $::env(PLACE_DENSITY)

# root clock gates and their enable flops beside the clock pin
# a placement region this small makes global placement diverge (GPL-0304),
# so the cells are moved after it and legalized with the rest
set pin [[$block findBTerm core_clk] getBBox]
set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
set bottom [expr {[[$block getCoreArea] yMin] + 2 * $dbu}]
set moved 0
foreach inst [$block getInsts] {
  if {[regexp {^[^/]*clock_control/} [$inst getName]]} {
    $inst setLocation [expr {$pin_x + round((($moved % 8) - 4) * 1.5 * $dbu)}] \
      [expr {$bottom + round(($moved / 8) * 0.54 * $dbu)}]
    incr moved
  }
}
if {$moved == 0} {
  error "no clock_control cells found"
}

# a grade's own moves, ahead of legalization
if {$::env(PLACE_HOOK) ne ""} {
  source $::env(PLACE_HOOK)
}

# scan chains by location
source [file join [file dirname [info script]] stitch.tcl]

# port buffers, and buffering of long and high-fanout nets
# the test pins are freed first, since buffer_ports skips inputs under case
# analysis and scan_en needs its buffer tree too
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design

# legal sites, so that keep-outs and taps can be judged
detailed_placement -max_displacement {100 100}
check_placement
global_connect

write_db $build/place/band_detector.odb
