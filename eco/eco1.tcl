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
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
file mkdir $build/eco $build/reports
set report [open $build/reports/eco1.rpt w]

proc net_of {block inst_name pin} {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "$inst_name/$pin is not connected"
  }
  return $net
}

# A new cell goes into the nearest run of filler sites that holds it with
# one site to spare on each side, so that it abuts no pin of a base cell,
# and under none of the given M1 and M2 shapes, whose nets would have to be
# routed again. Only the fillers under it are removed, and the finish stage
# fills the rest.
proc place_in_fillers {block inst x y blocking} {
  set width [[$inst getMaster] getWidth]
  set near_boxes {}
  foreach blocking_box $blocking {
    lassign $blocking_box x1 y1 x2 y2
    if {$y2 >= $y - 5000 && $y1 <= $y + 5000} {
      dict lappend near_boxes [expr {$y1 / 270}] $blocking_box
      if {$y2 / 270 != $y1 / 270} {
        dict lappend near_boxes [expr {$y2 / 270}] $blocking_box
      }
    }
  }
  set best {}
  set by_row {}
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {abs([$other_box yMin] - $y) <= 4000} {
      dict lappend by_row [$other_box yMin] \
        [list [$other_box xMin] [$other_box xMax] [expr {[[$other getMaster] getType] eq "CORE_SPACER"}]]
    }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y [$box yMin]
    if {abs($row_y - $y) > 4000 || ![dict exists $by_row $row_y]} {
      continue
    }
    set site [[$row getSite] getWidth]
    set cells {}
    foreach cell [dict get $by_row $row_y] {
      lassign $cell left right
      if {$right > [$box xMin] && $left < [$box xMax]} {
        lappend cells $cell
      }
    }
    set cells [lsort -integer -index 0 $cells]
    lappend cells [list [$box xMax] [$box xMax] 0]
    set runs {}
    set run {}
    foreach cell $cells {
      lassign $cell left right filler
      if {$filler && $run ne {} && $left == [lindex $run 1]} {
        lset run 1 $right
        continue
      }
      if {$run ne {}} {
        lappend runs $run
      }
      set run [expr {$filler ? [list $left $right] : {}}]
    }
    foreach run $runs {
      lassign $run run_start run_end
      for {set place_x [expr {$run_start + $site}]} {$place_x + $width + $site <= $run_end} {incr place_x $site} {
        set distance [expr {abs($place_x + $width / 2 - $x) + abs($row_y - $y)}]
        if {$best ne {} && $distance >= [lindex $best 0]} {
          continue
        }
        set blocked 0
        set row_boxes {}
        if {[dict exists $near_boxes [expr {$row_y / 270}]]} {
          set row_boxes [dict get $near_boxes [expr {$row_y / 270}]]
        }
        foreach blocking_box $row_boxes {
          lassign $blocking_box x1 y1 x2 y2
          if {$x2 > $place_x - 108 && $x1 < $place_x + $width + 108 && $y2 > $row_y && $y1 < $row_y + [$box dy]} {
            set blocked 1
            break
          }
        }
        if {!$blocked} {
          set best [list $distance $place_x $row_y [$row getOrient]]
        }
      }
    }
  }
  if {$best eq {}} {
    error "no free sites for [$inst getName] near $x $y"
  }
  lassign $best distance place_x row_y orient
  set removed {}
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[[$other getMaster] getType] eq "CORE_SPACER" && [$other_box yMin] == $row_y
        && [$other_box xMax] > $place_x && [$other_box xMin] < $place_x + $width} {
      lappend removed [$other getName]
      odb::dbInst_destroy $other
    }
  }
  $inst setOrient $orient
  $inst setLocation $place_x $row_y
  $inst setPlacementStatus PLACED
  return $removed
}

proc pin_centre {block pins} {
  set xs 0
  set ys 0
  foreach pin $pins {
    lassign $pin name term
    set box [[[$block findInst $name] findITerm $term] getBBox]
    incr xs [expr {([$box xMin] + [$box xMax]) / 2}]
    incr ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$xs / [llength $pins]}] [expr {$ys / [llength $pins]}]]
}

# count pending
# band_tracker's three count flops hold QN, so a NAND of the three gives
# update_captured | update_delayed | update_pending.
set captured {u_band_tracker/update_captured$_SDFF_PN0_}
set delayed {u_band_tracker/update_delayed$_SDFF_PN0_}
set pending {u_band_tracker/update_pending$_SDFF_PN0_}
set count_net [odb::dbNet_create $block eco1_count_pending]
set count_gate [odb::dbInst_create $block [$db findMaster NAND3x1_ASAP7_75t_R] eco1_count_gate]
[$count_gate findITerm A] connect [net_of $block $captured QN]
[$count_gate findITerm B] connect [net_of $block $delayed QN]
[$count_gate findITerm C] connect [net_of $block $pending QN]
[$count_gate findITerm Y] connect $count_net

# finder hold
# band_finder reads search_busy at exactly two gates. Both move to the OR of
# search_busy and the pending count, and the tracker keeps the plain signal.
set busy_net {}
set finder_pins {}
foreach iterm [[$block findNet search_busy] getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[string match BUF* [[$inst getMaster] getName]]} {
    set buffered [[$inst findITerm Y] getNet]
    foreach load [$buffered getITerms] {
      if {[string match u_band_finder/* [[$load getInst] getName]]} {
        set busy_net $buffered
        lappend finder_pins $load
      }
    }
  } elseif {[string match u_band_finder/* [$inst getName]]} {
    lappend finder_pins $iterm
  }
}
if {[llength $finder_pins] != 2} {
  error "band_finder reads search_busy at [llength $finder_pins] pins, two expected"
}
if {$busy_net eq {}} {
  set busy_net [$block findNet search_busy]
}
set hold_net [odb::dbNet_create $block eco1_finder_hold]
set hold_gate [odb::dbInst_create $block [$db findMaster OR2x2_ASAP7_75t_R] eco1_hold_gate]
[$hold_gate findITerm A] connect $busy_net
[$hold_gate findITerm B] connect $count_net
[$hold_gate findITerm Y] connect $hold_net
set finder_names {}
foreach iterm $finder_pins {
  lappend finder_names [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  $iterm disconnect
  $iterm connect $hold_net
}

set changed_nets {}

# ring input hold
# At FF a ring input met hold only with the constraints' BUFx4 driver, so each
# gets a hold buffer of its own, for margin with an ideal driver too. Setup
# has most of the 10 ns ring period to spare. Each input runs from its input
# buffer through a chain of single-load buffers to the ring registers' logic.
# The new buffer goes in front of the chain's last buffer and beside it, so
# that the two nets routed again lie near the ring registers and away from
# the input buffers, whose wires run along the top of the lanes' clock leaves.
set ring_gates {}
foreach port [lsort [lmap bterm [$block getBTerms] {$bterm getName}]] {
  if {![string match ring_in_* $port]} {
    continue
  }
  set net [[$block findBTerm $port] getNet]
  set input_buffer {}
  for {set depth 0} {$depth < 12 && $input_buffer eq {}} {incr depth} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
      error "$port: [llength $loads] loads at depth $depth before its input buffer"
    }
    set inst [[lindex $loads 0] getInst]
    set net [[$inst findITerm Y] getNet]
    if {[string match input* [$inst getName]]} {
      set input_buffer $inst
    }
  }
  if {$input_buffer eq {}} {
    error "$port: no input buffer found"
  }
  set last {}
  set feed {}
  for {set depth 0} {$depth < 12} {incr depth} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      break
    }
    set last $inst
    set feed $net
    set net [[$inst findITerm Y] getNet]
  }
  if {$last eq {}} {
    error "$port: no buffer after its input buffer"
  }
  set name eco1_[string map {in_ {} [ {} ] {}} $port]
  set delayed_net [odb::dbNet_create $block ${name}_net]
  set gate [odb::dbInst_create $block [$db findMaster HB2xp67_ASAP7_75t_R] $name]
  set last_input [$last findITerm A]
  $last_input disconnect
  $last_input connect $delayed_net
  [$gate findITerm A] connect $feed
  [$gate findITerm Y] connect $delayed_net
  lappend ring_gates [list $gate [$last getName]]
  lappend changed_nets $feed $delayed_net
}
if {[llength $ring_gates] != 9} {
  error "[llength $ring_gates] ring inputs found, 9 expected"
}

# placement beside the logic
# A cell is placed first under no M1 or M2 wire at all, so that no base net
# is routed again. Where no such site lies within 4 um of rows, it may sit
# under signal wires, but never under a clock wire.
set targets [list [list $count_gate [pin_centre $block [list [list $captured QN] [list $delayed QN] [list $pending QN]]]]]
lappend targets [list $hold_gate [pin_centre $block $finder_names]]
foreach entry $ring_gates {
  lassign $entry gate last
  lappend targets [list $gate [pin_centre $block [list [list $last A]]]]
}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set paths [odb::dbWirePathItr]
set clock_boxes {}
set wire_boxes {}
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL" || [$net isSpecial]} {
    continue
  }
  set clock [expr {[$net getSigType] eq "CLOCK"}]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {$layer ni {M1 M2}} {
        continue
      }
      set box [$shape getBox]
      set near 0
      foreach target $targets {
        if {abs([$box yMin] - [lindex $target 1 1]) <= 6000} {
          set near 1
          break
        }
      }
      if {!$near} {
        continue
      }
      set entry [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend wire_boxes $entry
      if {$clock} {
        lappend clock_boxes $entry
      }
    }
  }
}
set added {}
set removed {}
foreach target $targets {
  lassign $target inst centre
  lassign $centre x y
  if {[catch {place_in_fillers $block $inst $x $y $wire_boxes} fillers]} {
    set fillers [place_in_fillers $block $inst $x $y $clock_boxes]
  }
  lappend removed {*}$fillers
  lappend added $inst
}
lappend changed_nets $count_net $hold_net $busy_net [net_of $block $captured QN] \
  [net_of $block $delayed QN] [net_of $block $pending QN]
global_connect
check_placement

# routing of the changed nets only
# A net with M1 or M2 shapes over a new cell would block the cell's pins, so
# it is routed again too.
proc over_boxes {wire boxes} {
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {$layer ni {M1 M2}} {
        continue
      }
      set box [$shape getBox]
      foreach cell $boxes {
        lassign $cell x1 y1 x2 y2
        if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
          return 1
        }
      }
    }
  }
  return 0
}

set cell_boxes {}
foreach inst $added {
  set box [$inst getBBox]
  lappend cell_boxes [list [expr {[$box xMin] - 108}] [$box yMin] [expr {[$box xMax] + 108}] [$box yMax]]
}
set changed_names [lmap net $changed_nets {$net getName}]
set released {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial] || [$net getName] in $changed_names} {
    continue
  }
  if {[over_boxes $wire $cell_boxes]} {
    if {[$net getSigType] eq "CLOCK"} {
      error "clock net [$net getName] runs over a new cell"
    }
    lappend released $net
  }
}
foreach net [concat $changed_nets $released] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
# The router reroutes every net of a routed database and moves neighbours
# and clock trunks, so every other signal net is held as a special net, with
# its shapes copied to special wires, while those nets are routed. Its own
# wire is detached meanwhile, because the router rewrites every wire that it
# finds, and is attached again afterwards.
# The wire iterator leaves out a wire's patches, so they are read from the
# start's DEF.
set tech [$db getTech]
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
    dict lappend patches $net_name [list [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] \
      [expr {$x + $x2}] [expr {$y + $y2}]]
  }
}
close $channel
if {!$in_nets || [dict size $patches] == 0} {
  error "no patches read from the start's DEF"
}
dict for {name list} $patches {
  foreach patch $list {
    if {[lindex $patch 0] eq "NULL"} {
      error "a patch of $name in the start's DEF is on an unknown layer"
    }
  }
}

set routed_names [lmap net [concat $changed_nets $released] {$net getName}]

# line-end caps
# The router checks corner spacing (20 nm on M3, against 18 nm of side
# spacing) only between wires that it routes, not against special wires.
# Caps on every held line end near a routed net kept the router off the
# neighbouring tracks of all of them and did not converge (runs/eco1-route.rst,
# trials 7 and 8). Only the two held line ends at which sign-off's routing
# check found a routed corner too close in trial 5 get one: 2 nm longer and
# 2 nm wider on each side, which the router keeps its usual spacing from.
# The caps leave with the special wires after routing.
set cap_layers [lmap name {M3} {$tech findLayer $name}]
set cap_length 2
set cap_side 2
# held net, and a point at its line end, in database units
set cap_ends {
  net3866 26757 76199
  net5866 57501 76877
}
set regions {}
foreach {name x y} $cap_ends {
  dict lappend regions $name [list [expr {$x - 50}] [expr {$y - 50}] [expr {$x + 50}] [expr {$y + 50}]]
}
proc add_caps {swire layer x1 y1 x2 y2} {
  global regions cap_length cap_side
  set name [[$swire getNet] getName]
  if {![dict exists $regions $name]} {
    return 0
  }
  set near 0
  foreach region [dict get $regions $name] {
    lassign $region rx1 ry1 rx2 ry2
    if {$x2 >= $rx1 && $x1 <= $rx2 && $y2 >= $ry1 && $y1 <= $ry2} {
      set near 1
      break
    }
  }
  if {!$near} {
    return 0
  }
  if {$x2 - $x1 > $y2 - $y1} {
    odb::dbSBox_create $swire $layer [expr {$x1 - $cap_length}] [expr {$y1 - $cap_side}] $x1 [expr {$y2 + $cap_side}] NONE
    odb::dbSBox_create $swire $layer $x2 [expr {$y1 - $cap_side}] [expr {$x2 + $cap_length}] [expr {$y2 + $cap_side}] NONE
  } elseif {$y2 - $y1 > $x2 - $x1} {
    odb::dbSBox_create $swire $layer [expr {$x1 - $cap_side}] [expr {$y1 - $cap_length}] [expr {$x2 + $cap_side}] $y1 NONE
    odb::dbSBox_create $swire $layer [expr {$x1 - $cap_side}] $y2 [expr {$x2 + $cap_side}] [expr {$y2 + $cap_length}] NONE
  } else {
    return 0
  }
  return 2
}
set caps 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set paths [odb::dbWirePathItr]
set held {}
set patched 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial] || [$net getName] in $routed_names} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
        lassign [$shape getViaXY] via_x via_y
        foreach via_box [$via getBoxes] {
          set layer [$via_box getTechLayer]
          if {$layer in $cap_layers} {
            incr caps [add_caps $swire $layer [expr {$via_x + [$via_box xMin]}] [expr {$via_y + [$via_box yMin]}] \
              [expr {$via_x + [$via_box xMax]}] [expr {$via_y + [$via_box yMax]}]]
          }
        }
      } else {
        set box [$shape getBox]
        set layer [$shape getTechLayer]
        odb::dbSBox_create $swire $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        if {$layer in $cap_layers} {
          incr caps [add_caps $swire $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  if {[dict exists $patches [$net getName]]} {
    foreach patch [dict get $patches [$net getName]] {
      odb::dbSBox_create $swire {*}$patch NONE
      if {[lindex $patch 0] in $cap_layers} {
        incr caps [add_caps $swire {*}$patch]
      }
    }
    incr patched
  }
  $wire detach
  $net clearGuides
  $net setSpecial
  lappend held [list $net $wire $swire]
}
if {$caps == 0 || $caps < [llength $cap_ends] / 3 * 2} {
  error "$caps line-end caps for [expr {[llength $cap_ends] / 3}] held line ends"
}
puts $report "[llength $held] nets held, $patched of them with patches of [dict size $patches], with $caps line-end caps on M3, while [llength $changed_nets] changed nets and [llength $released] nets over the new cells are routed"
flush $report

# The router's access points of the earlier route are cleared, because the
# router stops in their update (signal 11, DRT-0300) once nets are special.
# A full global route gives guides to the nets left to route.
set access_indices {}
foreach inst [$block getInsts] {
  dict set access_indices [$inst getPinAccessIdx] 1
  foreach iterm [$inst getITerms] {
    $iterm clearPrefAccessPoints
  }
}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    foreach index [dict keys $access_indices] {
      $master clearPinAccess $index
    }
  }
}
global_route -congestion_report_file $build/reports/congestion_eco1.rpt
detailed_route -output_drc $build/reports/eco1_drc.rpt -verbose 1
foreach entry $held {
  lassign $entry net wire swire
  odb::dbSWire_destroy $swire
  $net clearSpecial
  $wire attach $net
}
set antennas [check_antennas -report_file $build/reports/eco1_antenna.rpt]
set markers 0
foreach category [$block getMarkerCategories] {
  incr markers [$category getMarkerCount]
}

# report
puts $report "cells added"
foreach inst $added {
  lassign [$inst getLocation] x y
  puts $report [format "  %-40s %-24s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
}
puts $report "cells removed"
foreach name [lsort $removed] {
  puts $report "  $name"
}
puts $report "nets rewired"
foreach net $changed_nets {
  puts $report "  [$net getName]"
}
puts $report "nets over the new cells, routed again"
foreach net $released {
  puts $report "  [$net getName]"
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
set ::clock_tree_built 1
source [file dirname [info script]]/../constraints/func.sdc
foreach corner {ss ff} {
  foreach side {max min} {
    puts $report "$corner [expr {$side eq "max" ? "setup" : "hold"}] worst [sta::format_time \
      [sta::worst_slack_scene [sta::find_scene $corner] $side] 1] ps"
  }
}
report_checks -through [get_pins eco1_hold_gate/Y] -path_delay max -scenes ss -format full_clock_expanded \
  > $build/reports/eco1_paths.rpt
report_checks -through [get_pins eco1_count_gate/Y] -path_delay min -scenes ff -format full_clock_expanded \
  >> $build/reports/eco1_paths.rpt
close $report
