set stage_input $::env(BUILD_DIR)/synth/band_detector.v
source [file join [file dirname [info script]] load.tcl]

# areas from the netlist
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.+)$} [$master getName] -> drive vt]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set twin_area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    set scan_growth [expr {$scan_growth + $twin_area - $area}]
  }
}

# outline fixed at the RTL freeze
# sizes sit on 2.16 um in y (8 rows, 45 M4 tracks) and 0.432 um in x
# (8 sites, 9 M5 tracks), so that rows, tracks and the macros' pins line up
set die $::env(DIE_AREA)
set core $::env(CORE_AREA)
set margin [lindex $core 0]
set core_width [expr {[lindex $core 2] - [lindex $core 0]}]
set core_height [expr {[lindex $core 3] - [lindex $core 1]}]
initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

set report [open $build/reports/floorplan.rpt w]
puts $report [format "synthesized cells %10.1f um2" $cell_area]
puts $report [format "scan flop growth  %10.1f um2" $scan_growth]
puts $report [format "growth to routing %10.2f" $::env(GROWTH)]
puts $report [format "macros            %10.1f um2" $macro_area]
puts $report [format "core              %10.1f um2 (%.3f x %.3f um)" \
  [expr {$core_width * $core_height}] $core_width $core_height]
puts $report [format "use after growth  %10.1f %%" \
  [expr {100 * (($cell_area + $scan_growth) * $::env(GROWTH) + $macro_area) / ($core_width * $core_height)}]]

# macro row along the north edge, west to east
# each pair stands back to back, R0 (pins west) then MY (pins east), so every
# pin edge faces a channel
set macros {}
foreach {master pattern count} {
  fakeram_256x64 *edge* 2
  fakeram_256x64 *profile* 2
  fakeram_256x128 * 4
} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != $count} {
    error "expected $count $master macros matching $pattern, found [llength $found]"
  }
  lappend macros {*}[lsort -dictionary $found]
}

set macro_width 0.0
foreach name $macros {
  set macro_width [expr {$macro_width + [ord::dbu_to_microns [[[$block findInst $name] getMaster] getWidth]]}]
}
set channel [expr {floor(($core_width - $macro_width) / 5 / 0.048) * 0.048}]
if {$channel < $::env(CHANNEL_MIN)} {
  error "macro channels of $channel um are below $::env(CHANNEL_MIN) um"
}
puts $report [format "macro channel     %10.3f um" $channel]

set core_top [expr {$margin + $core_height}]
set x [expr {$margin + $channel}]
set edges {}
foreach {west east} $macros {
  foreach name [list $west $east] orientation {R0 MY} {
    set inst [$block findInst $name]
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
    place_macro -macro_name $name -location [list $x [expr {$core_top - $height}]] \
      -orientation $orientation
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    if {[$box yMax] != round($core_top * $dbu)} {
      error "$name is not flush with the north edge"
    }
    lappend edges [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
      [ord::dbu_to_microns [$box yMin]]
    set x [expr {$x + $width}]
  }
  set x [expr {$x + $channel}]
}

# channels stay free for the macros' pin wiring
set core_left $margin
set core_right [expr {$margin + $core_width}]
set channels {}
set previous_right $core_left
set previous_bottom $margin
foreach {left right bottom} $edges index {0 1 2 3 4 5 6 7} {
  if {$index % 2 == 0} {
    lappend channels [list $previous_right [expr {max($previous_bottom, $bottom)}] $left $core_top]
  }
  set previous_right $right
  set previous_bottom $bottom
}
lappend channels [list $previous_right $previous_bottom $core_right $core_top]
foreach area $channels {
  create_blockage -region $area
}

# rows, halos and taps
# row pieces under 14 um would get no tap, so tapcell removes them
set halo $::env(MACRO_HALO)
set halo_dbu [expr {round($halo * $dbu)}]
foreach name $macros {
  odb::dbBox_create [$block findInst $name] $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo -row_min_width $::env(ROW_MIN_WIDTH)

source [file join [file dirname [info script]] pins.tcl]

puts $report [format "die               %10.3f x %.3f um" [lindex $die 2] [lindex $die 3]]
close $report
write_db $build/floorplan/band_detector.odb
