set build $::env(BUILD_DIR)
set database $::env(CHECK_DB)
set passed 0
set failed 0

proc judge {name ok {detail ""}} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc overlaps {a b} {
  return [expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
                [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}]
}

# the flow's settings
foreach {name expected} {CORE_UTILIZATION 54 SCAN_CHAINS 16} {
  judge "setting $name" [expr {[info exists ::env($name)] && $::env($name) == $expected}] \
    "[expr {[info exists ::env($name)] ? $::env($name) : "unset"}], not $expected"
}

# outline fixed at the RTL freeze, in microns
set frozen {die {0 0 210.384 153.360} core {2.16 2.16 208.224 151.200}}
foreach {label name} {die DIE_AREA core CORE_AREA} {
  set setting [expr {[info exists ::env($name)] ? $::env($name) : ""}]
  set same [expr {[llength $setting] == 4}]
  foreach value $setting expected [dict get $frozen $label] {
    if {![string is double -strict $value] || abs($value - $expected) > 0.0005} {
      set same 0
    }
  }
  judge "setting $name" $same "{$setting}, not {[dict get $frozen $label]}"
}
judge "setting CHANNEL_MIN" [expr {$::env(CHANNEL_MIN) >= 10}] "$::env(CHANNEL_MIN) um"
judge "setting MACRO_HALO" [expr {$::env(MACRO_HALO) > 0}] "$::env(MACRO_HALO) um"
judge "setting routing layers" [expr {[regexp {^M([1-7])$} $::env(MIN_ROUTING_LAYER)] &&
  [regexp {^M([1-7])$} $::env(MAX_ROUTING_LAYER)]}] \
  "$::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"

read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# outline
foreach {label box} [list die [$block getDieArea] core $core] {
  set placed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set expected {}
  foreach value [dict get $frozen $label] {
    lappend expected [expr {round($value * $dbu)}]
  }
  judge "$label outline" [expr {$placed eq $expected}] \
    [format "%s is %.3f %.3f %.3f %.3f um, not {%s}" $label {*}[lmap value $placed {microns $value}] \
    [dict get $frozen $label]]
}
set width [microns [$core dx]]
set height [microns [$core dy]]
judge "outline ratio" [expr {abs($width / $height - 1.4) <= 0.05}] \
  [format "%.3f by %.3f um is %.3f to 1" $width $height [expr {$width / $height}]]

# utilization, as placed and after the allowance for growth to routing
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {$width * $height}]
set placed [expr {100 * ($cell_area + $macro_area) / $core_area}]
set projected [expr {100 * ($cell_area * $::env(GROWTH) + $macro_area) / $core_area}]
judge "utilization as placed" [expr {$placed <= 54.5}] [format "%.1f%%" $placed]
judge "utilization after growth" [expr {abs($projected - 54) <= 2}] [format "%.1f%%" $projected]

# macros in one row on the north edge, in back-to-back pairs, in planned order
set macros [lsort -command {apply {{a b} {
  expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
}}} $macros]
set order {fakeram_256x64 *edge* fakeram_256x64 *edge* fakeram_256x64 *profile*
  fakeram_256x64 *profile* fakeram_256x128 * fakeram_256x128 * fakeram_256x128 *
  fakeram_256x128 *}
judge "macro count" [expr {[llength $macros] == 8}] "[llength $macros] macros"
set pin_edges [list [$core xMin]]
foreach inst $macros {master pattern} $order index {0 1 2 3 4 5 6 7} {
  if {$inst eq ""} break
  set name [$inst getName]
  set box [$inst getBBox]
  judge "macro $index order" [expr {[[$inst getMaster] getName] eq $master && [string match $pattern $name]}] \
    "$name ([[$inst getMaster] getName]) where $master $pattern belongs"
  set orientation [expr {$index % 2 == 0 ? "R0" : "MY"}]
  judge "macro $index orientation" [expr {[$inst getOrient] eq $orientation}] "$name is [$inst getOrient]"
  judge "macro $index north edge" [expr {[$box yMax] == [$core yMax]}] \
    [format "%s top at %.3f, core top at %.3f" $name [microns [$box yMax]] [microns [$core yMax]]]
  judge "macro $index placed" [expr {[$inst getPlacementStatus] in {FIRM LOCKED} && [$box xMin] >= [$core xMin] &&
    [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin]}] "$name [$inst getPlacementStatus]"
  set halo [$inst getHalo]
  judge "macro $index halo" [expr {$halo ne "NULL" && [microns [$halo xMin]] >= $::env(MACRO_HALO) &&
    [microns [$halo yMin]] >= $::env(MACRO_HALO) && [microns [$halo xMax]] >= $::env(MACRO_HALO)}] $name
  if {$index % 2 == 1} {
    judge "macro pair [expr {$index / 2}] back to back" [expr {$previous_right == [$box xMin]}] \
      [format "%.3f um apart" [microns [expr {[$box xMin] - $previous_right}]]]
    lappend pin_edges [$box xMax]
  } else {
    lappend pin_edges [$box xMin]
  }
  set previous_right [$box xMax]
}
lappend pin_edges [$core xMax]
foreach {left right} $pin_edges index {0 1 2 3 4} {
  judge "channel $index width" [expr {[microns [expr {$right - $left}]] >= 10}] \
    [format "%.3f um" [microns [expr {$right - $left}]]]
}

# no row and no cell within a macro's halo
set keep_outs {}
foreach inst $macros {
  set box [$inst getBBox]
  set halo [expr {round($::env(MACRO_HALO) * $dbu) - 1}]
  lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set rows_inside 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach area $keep_outs {
    if {[overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $area]} {
      incr rows_inside
    }
  }
}
judge "rows outside keep-outs" [expr {$rows_inside == 0}] "$rows_inside rows enter a keep-out"
set cells_inside {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach area $keep_outs {
    if {[overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $area]} {
      lappend cells_inside [$inst getName]
    }
  }
}
judge "cells outside keep-outs" [expr {[llength $cells_inside] == 0}] \
  "[llength $cells_inside] cells, first [lindex $cells_inside 0]"

# pin sides
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set die [$block getDieArea]
set ring_left [lindex $pin_edges 4]
set ring_right [lindex $pin_edges 5]
set misplaced {}
set layers_used {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      dict set layers_used [[$shape getTechLayer] getName] 1
    }
  }
  set west [expr {[$box xMin] == [$die xMin]}]
  set east [expr {[$box xMax] == [$die xMax]}]
  set north [expr {[$box yMax] == [$die yMax]}]
  set south [expr {[$box yMin] == [$die yMin]}]
  switch -glob $name {
    s_video_* {set ok [expr {$west && $y > $middle}]}
    s_mv_* {set ok [expr {$west && $y < $middle}]}
    m_mv_* {set ok [expr {$east && $y < $middle}]}
    ring_* {set ok [expr {$north && $x > $ring_left && $x < $ring_right}]}
    core_clk {set ok [expr {$south && abs($x - $centre) <= 2 * $dbu}]}
    default {set ok $south}
  }
  if {!$ok} {
    lappend misplaced $name
  }
}
judge "pin sides" [expr {[llength $misplaced] == 0}] "[llength $misplaced] pins, first [lindex $misplaced 0]"
judge "pin layers" [expr {[lsort [dict keys $layers_used]] eq {M4 M5}}] [lsort [dict keys $layers_used]]

# root clock gates beside the clock pin
set clock_pin [[$block findBTerm core_clk] getBBox]
set far {}
set root_gates 0
foreach inst [$block getInsts] {
  if {[regexp {^[^/]*clock_control/} [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
    incr root_gates
    set box [$inst getBBox]
    set distance [expr {hypot(([$box xMin] + [$box xMax] - [$clock_pin xMin] - [$clock_pin xMax]) / 2.0,
      ([$box yMin] + [$box yMax] - [$clock_pin yMin] - [$clock_pin yMax]) / 2.0) / $dbu}]
    if {$distance > 25} {
      lappend far [format "%s %.1f um" [$inst getName] $distance]
    }
  }
}
judge "root gates at the clock pin" [expr {$root_gates > 0 && [llength $far] == 0}] \
  "$root_gates gates, [llength $far] far, first [lindex $far 0]"

# signals up to M7, M8 and M9 for supplies alone
set top_signal [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
judge "block routing layers" [expr {[regexp {^M[1-7]$} $top_signal]}] "top signal layer $top_signal"
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[regexp {^M[89]|^V[78]} [[$shape getTechLayer] getName]]} {
        incr high_wires
      }
    }
  }
}
judge "no signal wires on M8 or M9" [expr {$high_wires == 0}] "$high_wires shapes"

# the flow's reports
proc read_report {mode} {
  global build
  set path $build/reports/place_$mode.rpt
  if {![file exists $path]} {
    return ""
  }
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

foreach mode {func shift} {
  set text [read_report $mode]
  judge "$mode report" [expr {$text ne ""}] "missing or empty"
  set count ""
  regexp {== constraint warnings\ncount ([0-9]+)} $text -> count
  judge "$mode constraints match" [expr {$count eq "0"}] "[expr {$count eq "" ? "no section" : "$count warnings"}]"
  set count ""
  regexp {== macros\n.*?illegal ([0-9]+)} $text -> count
  judge "$mode legal macros" [expr {$count eq "0"}] "[expr {$count eq "" ? "no section" : "$count illegal"}]"
  set count ""
  regexp {== supplies\nunconnected ([0-9]+)\nVDD grid connected\nVSS grid connected} $text -> count
  judge "$mode supplies" [expr {$count eq "0"}] "[expr {$count eq "" ? "grid not connected or no section" : "$count unconnected pins"}]"
}

# shift is left out, since OpenSTA passes no edge through a clock gate whose
# test pin is held high and the gated registers read as unconstrained there
set text [read_report func]
set count ""
regexp {== unconstrained endpoints\ncount ([0-9]+)} $text -> count
judge "func constrained endpoints" [expr {$count eq "0"}] "[expr {$count eq "" ? "no section" : "$count unconstrained"}]"

# scan chains
set chains [regexp -all -inline -line {^chain ([0-9]+) length ([0-9]+) end (\S+) last (\S+) clocks ?(.*)$} $text]
judge "scan chain count" [expr {[llength $chains] / 6 == 16}] "[expr {[llength $chains] / 6}] chains"
set total 0
foreach {line chain length end last clocks} $chains {
  set clock [expr {$chain == 15 ? "ring_clk" : "core_clk"}]
  judge "scan chain $chain" [expr {$length > 0 && $end eq "scan_out\[$chain\]" && $clocks eq $clock &&
    ![regexp {[.]stage1(\[[0-9]+\])?\$} $last]}] "length $length, ends at $end on $last, clocks $clocks"
  incr total $length
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
judge "every scan flop in a chain" [expr {$total == $scan_flops && $total > 0}] "$total in chains, $scan_flops scan flops"

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
