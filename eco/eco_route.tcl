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
global_route -congestion_report_file $build/reports/congestion_${eco_name}_$round.rpt
detailed_route -output_drc $build/reports/${eco_name}_route_$round.rpt -verbose 1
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
set ::env(CHECK_REPORT) $build/reports/${eco_name}_check_$round.rpt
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
set antennas [check_antennas -report_file $build/reports/${eco_name}_antenna.rpt]
