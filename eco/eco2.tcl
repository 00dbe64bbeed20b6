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
read_db $::env(ECO_START)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M5-M6
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20
set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
file mkdir $build/eco $build/reports
if {![string is integer -strict $::env(ECO_ROUND)] || $::env(ECO_ROUND) < 1} {
  error "ECO_ROUND is '$::env(ECO_ROUND)', not a round number"
}
set report [open $build/reports/eco2.rpt [expr {$::env(ECO_ROUND) == 1 ? "w" : "a"}]]

set route_check_run [file dirname [info script]]/route_check_run.tcl

proc pin_of {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "$inst_name/$pin is not connected"
  }
  return $iterm
}

proc expect_net {inst_name pin net_name} {
  set net [[pin_of $inst_name $pin] getNet]
  if {[$net getName] ne $net_name} {
    error "$inst_name/$pin is on [$net getName], $net_name expected"
  }
  return $net
}

# the fold
# pending_enabled's flop holds QN, and synthesis gave it the next state
# frame_end ? frame_enabled : pending_enabled in one AO21. Its frame_enabled
# input moves to frame_enabled & (pending_enabled | !pending | merge_start),
# one OA31 whose inputs are the flop's own inverted QN, the pending flop's QN
# and merge_start, all nets of release 1.1.
set flop {u_band_finder/pending_enabled$_DFFE_PP_}
set next_state {u_band_finder/_4447_}
set flop_qn [[pin_of $flop QN] getNet]
set next_net [expect_net $next_state Y [[[pin_of $flop D] getNet] getName]]
expect_net $next_state A1 frame_end
set enabled_net [expect_net $next_state A2 frame_enabled]
expect_net {u_band_finder/_3618_} A [$flop_qn getName]
set held_enabled [[pin_of {u_band_finder/_3618_} Y] getNet]
set not_pending [expect_net {u_band_finder/pending$_SDFFCE_PN0P_} QN u_band_finder/_0405_]
set merge_start [[pin_of {u_band_finder/_2510_} Y] getNet]
expect_net {u_band_finder/_2510_} B u_band_finder/_0624_
expect_net {u_band_finder/_2507_} A [$not_pending getName]
expect_net {u_band_finder/_2507_} Y u_band_finder/_0624_
foreach {name master} {u_band_finder/_4447_ AO21x1_ASAP7_75t_R u_band_finder/_3618_ INVx1_ASAP7_75t_R
                       u_band_finder/_2510_ AND3x1_ASAP7_75t_R u_band_finder/_2507_ INVx1_ASAP7_75t_R} {
  if {[[[[ord::get_db_block] findInst $name] getMaster] getName] ne $master} {
    error "$name is not a $master"
  }
}

set fold_net [odb::dbNet_create $block eco2_fold_enabled]
set fold_gate [odb::dbInst_create $block [$db findMaster OA31x2_ASAP7_75t_R] eco2_fold_gate]
[$fold_gate findITerm A1] connect $held_enabled
[$fold_gate findITerm A2] connect $not_pending
[$fold_gate findITerm A3] connect $merge_start
[$fold_gate findITerm B1] connect $enabled_net
[$fold_gate findITerm Y] connect $fold_net
set next_input [pin_of $next_state A2]
$next_input disconnect
$next_input connect $fold_net
set changed_nets [list $fold_net $enabled_net $held_enabled $not_pending $merge_start]

# the output margin
# Port budgets count from the register whose clock arrives nearest the mean
# arrival. The fold's wires move the mean by less than 0.001 ps, and that is
# enough to change the nearest register to one that arrives 0.17 ps earlier
# at SS, so the worst output path, m_mv_tdata[3], lost 0.17 ps against
# release 1.1 with the same data arrival. Its first buffer drives 30 fF of
# wire with a 172 ps slew at SS. Its low-Vt twin has the same footprint and
# pin shapes, so the buffer stays in place and no wire changes; the path
# gains about 23 ps at SS, and its output hold at FF keeps over 130 ps.
set margin_buffer {u_vector_override/place2477}
set margin_from [[pin_of $margin_buffer A] getNet]
set margin_to [[pin_of $margin_buffer Y] getNet]
expect_net {u_vector_override/m_mv_tdata\[3\]$_SDFF_PN0_} QN [$margin_from getName]
expect_net {u_vector_override/_3045_} A [$margin_to getName]
set margin_inst [$block findInst $margin_buffer]
if {[[$margin_inst getMaster] getName] ne "BUFx3_ASAP7_75t_R"} {
  error "$margin_buffer is not a BUFx3_ASAP7_75t_R"
}
set margin_master [$db findMaster BUFx3_ASAP7_75t_L]
if {$margin_master eq "NULL" || [$margin_master getWidth] != [[$margin_inst getMaster] getWidth]} {
  error "no BUFx3_ASAP7_75t_L of the same width"
}
lassign [$margin_inst getLocation] margin_x margin_y
if {![$margin_inst swapMaster $margin_master]} {
  error "$margin_buffer kept its master"
}
lassign [$margin_inst getLocation] x y
if {$x != $margin_x || $y != $margin_y} {
  error "$margin_buffer moved in the swap"
}

# placement
# The gate goes into filler sites nearest the centre of the pins that it
# joins, one site clear of any other cell and under no M1 or M2 wire of
# another net, so that no other net is routed again. Only the fillers under
# it are removed; the finish stage fills the rest.
set pins [list [$next_input getBBox]]
foreach net [lrange $changed_nets 1 end] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend pins [$iterm getBBox]
    }
  }
}
set target_x 0
set target_y 0
foreach box $pins {
  incr target_x [expr {([$box xMin] + [$box xMax]) / 2 / [llength $pins]}]
  incr target_y [expr {([$box yMin] + [$box yMax]) / 2 / [llength $pins]}]
}
set window 6000
set cells_near {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {abs([$box yMin] - $target_y) <= $window && abs([$box xMin] - $target_x) <= 2 * $window} {
    lappend cells_near [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}] $inst]
  }
}
set wires_near {}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set paths [odb::dbWirePathItr]
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL" || [$net isSpecial]} {
    continue
  }
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        continue
      }
      if {[[$shape getTechLayer] getName] ni {M1 M2}} {
        continue
      }
      set box [$shape getBox]
      if {abs([$box yMin] - $target_y) <= $window + 1000 && abs([$box xMin] - $target_x) <= 2 * $window + 1000} {
        lappend wires_near [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
proc overlaps {boxes x1 y1 x2 y2} {
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    if {$bx2 > $x1 && $bx1 < $x2 && $by2 > $y1 && $by1 < $y2} {
      return 1
    }
  }
  return 0
}
set width [[$fold_gate getMaster] getWidth]
set best {}
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set row_y [$row_box yMin]
  if {abs($row_y - $target_y) > $window} {
    continue
  }
  set site [[$row getSite] getWidth]
  set base_cells {}
  foreach cell $cells_near {
    lassign $cell x1 y1 x2 y2 filler
    if {$y1 == $row_y && !$filler} {
      lappend base_cells [list [expr {$x1 - $site}] $y1 [expr {$x2 + $site}] $y2]
    }
  }
  set first [expr {[$row_box xMin] + (($target_x - 2 * $window - [$row_box xMin]) / $site) * $site}]
  for {set x [expr {max($first, [$row_box xMin] + $site)}]} \
      {$x + $width + $site <= min([$row_box xMax], $target_x + 2 * $window)} {incr x $site} {
    set distance [expr {abs($x + $width / 2 - $target_x) + abs($row_y - $target_y)}]
    if {$best ne {} && $distance >= [lindex $best 0]} {
      continue
    }
    if {[overlaps $base_cells $x $row_y [expr {$x + $width}] [$row_box yMax]]} {
      continue
    }
    if {[overlaps $wires_near [expr {$x - 108}] $row_y [expr {$x + $width + 108}] [$row_box yMax]]} {
      continue
    }
    set best [list $distance $x $row_y [$row getOrient]]
  }
}
if {$best eq {}} {
  error "no free sites for eco2_fold_gate within [expr {$window / $micron}] um of its pins"
}
lassign $best distance place_x place_y orient
set removed {}
foreach cell $cells_near {
  lassign $cell x1 y1 x2 y2 filler inst
  if {$filler && $y1 == $place_y && $x2 > $place_x && $x1 < $place_x + $width} {
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
}
$fold_gate setOrient $orient
$fold_gate setLocation $place_x $place_y
$fold_gate setPlacementStatus PLACED
global_connect
check_placement
puts $report [format "eco2_fold_gate placed at %.3f %.3f, %.3f um from the centre of its pins" \
  [expr {$place_x / double($micron)}] [expr {$place_y / double($micron)}] [expr {$distance / double($micron)}]]

# held nets
# Every other signal net is held as a special net while the changed nets are
# routed, because the router would otherwise route every net of the database
# again. Its shapes are copied to special wires, with the patches that the
# wire iterator leaves out read from the start's DEF, and its own wire is
# detached meanwhile. Caps, 2 nm longer and 2 nm wider on each side, go on
# the held line ends that the check below finds too close to a routed wire,
# since the router checks corner spacing only between wires that it routes.
# Clock wires on M3 and above are held 2 nm wider on each side, which keeps
# a routed wire off the track beside them, so that the ECO adds as little
# capacitance to the clock tree as it can. On the track beside an edge-unit
# clock leaf, a new wire delayed 374 flops by up to 0.15 ps at SS.
set patches {}
set channel [open [file rootname $::env(ECO_START)].def]
set in_nets 0
set net_name {}
while {[gets $channel line] >= 0} {
  if {!$in_nets} {
    set in_nets [string match "NETS *" $line]
    continue
  }
  if {[string match "END NETS*" $line]} {
    break
  }
  if {[regexp {^\s*- (\S+)} $line -> net_name]} {
    continue
  }
  if {[string first RECT $line] >= 0
      && [regexp {(?:NEW|ROUTED) (\S+)(?: TAPER)? \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line -> layer x y x1 y1 x2 y2]} {
    set patch_layer [$tech findLayer $layer]
    if {$patch_layer eq "NULL"} {
      error "a patch of $net_name in the start's DEF is on unknown layer $layer"
    }
    dict lappend patches $net_name [list $patch_layer [expr {$x + $x1}] [expr {$y + $y1}] \
      [expr {$x + $x2}] [expr {$y + $y2}]]
  }
}
close $channel
if {!$in_nets || [dict size $patches] == 0} {
  error "no patches read from the start's DEF"
}

proc shape_boxes {net} {
  set boxes {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set paths [odb::dbWirePathItr]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend boxes [list via $via {*}[$shape getViaXY]]
      } else {
        set box [$shape getBox]
        lappend boxes [list [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# a line end of a held wire is capped where it lies within 50 nm of a point
proc cap_box {swire layer x1 y1 x2 y2 points} {
  foreach point $points {
    lassign $point cap_layer x y
    if {$cap_layer ne $layer || $x < $x1 - 50 || $x > $x2 + 50 || $y < $y1 - 50 || $y > $y2 + 50} {
      continue
    }
    if {$x2 - $x1 > $y2 - $y1} {
      set end [expr {abs($x - $x1) < abs($x - $x2) ? $x1 : $x2}]
      set outer [expr {$end == $x1 ? $x1 - 2 : $x2 + 2}]
      odb::dbSBox_create $swire $layer [expr {min($end, $outer)}] [expr {$y1 - 2}] [expr {max($end, $outer)}] [expr {$y2 + 2}] NONE
    } else {
      set end [expr {abs($y - $y1) < abs($y - $y2) ? $y1 : $y2}]
      set outer [expr {$end == $y1 ? $y1 - 2 : $y2 + 2}]
      odb::dbSBox_create $swire $layer [expr {$x1 - 2}] [expr {min($end, $outer)}] [expr {$x2 + 2}] [expr {max($end, $outer)}] NONE
    }
    return 1
  }
  return 0
}

proc hold_nets {routed_names caps} {
  global patches held
  set held {}
  set capped 0
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial] || [$net getName] in $routed_names} {
      continue
    }
    set points {}
    if {[dict exists $caps [$net getName]]} {
      set points [dict get $caps [$net getName]]
    }
    set clock [expr {[$net getSigType] eq "CLOCK"}]
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape [shape_boxes $net] {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape kind via via_x via_y
        odb::dbSBox_create $swire $via $via_x $via_y NONE
        foreach via_box [$via getBoxes] {
          if {$points ne {}} {
            incr capped [cap_box $swire [$via_box getTechLayer] [expr {$via_x + [$via_box xMin]}] \
              [expr {$via_y + [$via_box yMin]}] [expr {$via_x + [$via_box xMax]}] [expr {$via_y + [$via_box yMax]}] $points]
          }
        }
      } elseif {$clock && [[lindex $shape 0] getRoutingLevel] >= 3} {
        lassign $shape layer x1 y1 x2 y2
        if {$x2 - $x1 > $y2 - $y1} {
          odb::dbSBox_create $swire $layer $x1 [expr {$y1 - 2}] $x2 [expr {$y2 + 2}] NONE
        } else {
          odb::dbSBox_create $swire $layer [expr {$x1 - 2}] $y1 [expr {$x2 + 2}] $y2 NONE
        }
      } else {
        odb::dbSBox_create $swire {*}$shape NONE
        if {$points ne {}} {
          incr capped [cap_box $swire {*}$shape $points]
        }
      }
    }
    if {[dict exists $patches [$net getName]]} {
      foreach patch [dict get $patches [$net getName]] {
        odb::dbSBox_create $swire {*}$patch NONE
        if {$points ne {}} {
          incr capped [cap_box $swire {*}$patch $points]
        }
      }
    }
    $wire detach
    $net clearGuides
    $net setSpecial
    lappend held [list $net $wire $swire]
  }
  return $capped
}

proc release_nets {} {
  global held
  foreach entry $held {
    lassign $entry net wire swire
    odb::dbSWire_destroy $swire
    $net clearSpecial
    $wire attach $net
  }
  set held {}
}

# The router's access points of the start are cleared, because the router
# stops in their update (signal 11, DRT-0300) once nets are special.
proc clear_access {} {
  set indices {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set indices [$inst getPinAccessIdx] 1
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      foreach index [dict keys $indices] {
        $master clearPinAccess $index
      }
    }
  }
}

# routing rounds
# A round routes the changed nets among the held ones and then runs the
# router's own check, with every net a plain net again, on the window of the
# routed wires. A marker between a routed and a held net gives a cap on that
# held line end, and the changed nets are routed again with every cap found
# so far. Each round is a session of its own from the start (make runs up
# to four: ECO_ROUND, with the caps so far in the file ECO_CAPS), and the
# check is a session of its own on the round's database
# (route_check_run.tcl), since within one session the router keeps the held
# nets as it first read them: the check found no corner spacing to them,
# and the next round's routing took no notice of the caps (hand runs on the
# probe start of make eco2-cap-round-probe). A round that finds new line
# ends to cap writes them and exits with status 3.
set routed_names [lmap net $changed_nets {$net getName}]
set round $::env(ECO_ROUND)
set caps {}
if {$round > 1} {
  set channel [open $::env(ECO_CAPS)]
  foreach line [split [string trim [read $channel]] \n] {
    lassign $line name layer_name x y
    set cap_layer [$tech findLayer $layer_name]
    if {[llength $line] != 4 || $cap_layer eq "NULL" || ![string is integer -strict $x]
        || ![string is integer -strict $y]} {
      error "round $round: unparsed line '$line' in $::env(ECO_CAPS)"
    }
    dict lappend caps $name [list $cap_layer $x $y]
  }
  close $channel
}
foreach net $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net clearGuides
}
set capped [hold_nets $routed_names $caps]
set wanted [llength [concat {*}[dict values $caps]]]
if {$capped < $wanted} {
  error "round $round: $capped line-end caps made for $wanted points"
}
clear_access
global_route -congestion_report_file $build/reports/congestion_eco2_$round.rpt
detailed_route -output_drc $build/reports/eco2_route_$round.rpt -verbose 1
release_nets

set x1 {}
foreach net $changed_nets {
  foreach shape [shape_boxes $net] {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape kind via bx by
      set bx2 $bx
      set by2 $by
    } else {
      lassign $shape layer bx by bx2 by2
    }
    if {$x1 eq {}} {
      lassign [list $bx $by $bx2 $by2] x1 y1 x2 y2
    }
    set x1 [expr {min($x1, $bx)}]
    set y1 [expr {min($y1, $by)}]
    set x2 [expr {max($x2, $bx2)}]
    set y2 [expr {max($y2, $by2)}]
  }
}
set window [list [expr {$x1 - 1000}] [expr {$y1 - 1000}] [expr {$x2 + 1000}] [expr {$y2 + 1000}]]
set found 0
write_db $build/eco/round_$round.odb
set ::env(CHECK_DB) $build/eco/round_$round.odb
set ::env(CHECK_BOX) $window
set ::env(CHECK_REPORT) $build/reports/eco2_check_$round.rpt
set ::env(CHECK_MARKERS) $build/eco/round_$round.markers
file delete $::env(CHECK_MARKERS)
exec openroad -exit -no_init -no_splash -threads 6 $route_check_run >& $build/eco/round_$round.log
set channel [open $::env(CHECK_MARKERS)]
set window_list [lindex [read $channel] 0]
close $channel
foreach marker $window_list {
  if {[llength $marker] != 5} {
    error "round $round: unparsed marker '$marker' in $::env(CHECK_MARKERS)"
  }
}
file delete $build/eco/round_$round.odb
set markers 0
foreach marker $window_list {
  lassign $marker type layer_name x y nets
  puts $report "round $round marker: $type on $layer_name at $x $y between $nets"
  set routed_here [lmap name $nets {expr {$name in $routed_names ? $name : [continue]}}]
  set held_here [lmap name $nets {expr {$name ni $routed_names ? $name : [continue]}}]
  if {$routed_here eq {}} {
    continue
  }
  incr markers
  if {$held_here eq {}} {
    continue
  }
  set point [list [$tech findLayer $layer_name] $x $y]
  foreach name $held_here {
    if {![dict exists $caps $name] || $point ni [dict get $caps $name]} {
      dict lappend caps $name $point
      incr found
    }
  }
}
puts $report "round $round: [llength $window_list] markers in the window, $markers on routed nets,\
  $found new line ends to cap"
flush $report
if {$markers != 0 && $found != 0} {
  if {$round >= 4} {
    close $report
    error "round $round: $markers markers on routed nets, and no round is left"
  }
  set channel [open $::env(ECO_CAPS).new w]
  dict for {name points} $caps {
    foreach point $points {
      lassign $point cap_layer x y
      puts $channel [list $name [$cap_layer getName] $x $y]
    }
  }
  close $channel
  file rename -force $::env(ECO_CAPS).new $::env(ECO_CAPS)
  close $report
  exit 3
}
set cap_count [llength [concat {*}[dict values $caps]]]
puts $report "$cap_count line-end caps on held nets: [dict keys $caps]"
set antennas [check_antennas -report_file $build/reports/eco2_antenna.rpt]

# report
puts $report "cells added"
lassign [$fold_gate getLocation] x y
puts $report [format "  %-40s %-24s at %.3f %.3f" [$fold_gate getName] [[$fold_gate getMaster] getName] \
  [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
puts $report "cells resized"
puts $report [format "  %-40s %-24s from BUFx3_ASAP7_75t_R, at %.3f %.3f" $margin_buffer \
  [[$margin_inst getMaster] getName] [expr {$margin_x / double($micron)}] [expr {$margin_y / double($micron)}]]
puts $report "cells removed"
foreach name [lsort $removed] {
  puts $report "  $name"
}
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
report_checks -through [get_pins eco2_fold_gate/Y] -path_delay max -scenes ss -format full_clock_expanded \
  > $build/reports/eco2_paths.rpt
report_checks -through [get_pins eco2_fold_gate/Y] -path_delay min -scenes ff -format full_clock_expanded \
  >> $build/reports/eco2_paths.rpt
report_checks -through [get_pins $margin_buffer/Y] -path_delay max -scenes ss -format full_clock_expanded \
  >> $build/reports/eco2_paths.rpt
report_checks -through [get_pins $margin_buffer/Y] -path_delay min -scenes ff -format full_clock_expanded \
  >> $build/reports/eco2_paths.rpt
close $report
