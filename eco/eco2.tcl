set eco_name eco2
source [file dirname [info script]]/eco_session.tcl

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

source [file dirname [info script]]/eco_route.tcl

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
