# Worst setup and hold path through each cell that the ECO stage added or
# resized, at one corner a session (CORNER = ss or ff), on the final database
# with the views' extracted parasitics and the functional constraints.
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD_DIR)
set corner $::env(CORNER)
source $platform/liberty_suppressions.tcl
switch $corner {
  ss { set libs $::env(SLOW_LIBS) }
  ff { set libs $::env(FAST_LIBS) }
  default { error "unknown corner $corner" }
}
foreach lib $libs {
  read_liberty $lib
}
read_db $build/final/band_detector.odb
read_spef $build/views/band_detector_$corner.spef
set ::clock_tree_built 1
source [file dirname [info script]]/../constraints/func.sdc

set prefix $::env(ECO_PREFIX)
set cells [lsort [lmap inst [[ord::get_db_block] getInsts] {
  expr {[string match ${prefix}_* [$inst getName]] ? [$inst getName] : [continue]}
}]]
if {[llength $cells] != $::env(ECO_CELL_COUNT)} {
  error "[llength $cells] cells named ${prefix}_*, $::env(ECO_CELL_COUNT) expected"
}
# cells that the stage resized in place, named in ECO_RESIZED
if {[info exists ::env(ECO_RESIZED)]} {
  foreach name $::env(ECO_RESIZED) {
    if {[[ord::get_db_block] findInst $name] eq "NULL"} {
      error "no resized cell $name"
    }
    lappend cells $name
  }
}
foreach cell $cells {
  foreach side {max min} {
    set end [lindex [find_timing_paths -through [get_pins $cell/Y] -path_delay $side -group_path_count 1] 0]
    if {$end eq ""} {
      error "no $side path through $cell/Y"
    }
    puts [format "%s %-16s %s %8.1f ps  %s -> %s" $corner $cell [expr {$side eq "max" ? "setup" : "hold "}] \
      [expr {[$end slack] / [sta::unit_scale time]}] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
}
