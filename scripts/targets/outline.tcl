source [file join [file dirname [info script]] result.tcl]
need_database outline
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# 54% less the outline's snap to the row and site grid, and 3 points either way
# on the 15% growth of the cell area to routing
set utilization_range {52.4 54.7}
set ratio_range {1.35 1.45}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# die and core
set missed {}
foreach {label box} [list die [$block getDieArea] core [$block getCoreArea]] {
  set width [microns [$box dx]]
  set height [microns [$box dy]]
  set ratio [expr {$height > 0 ? $width / $height : 0.0}]
  set area($label) [expr {$width * $height}]
  puts [format "%-4s %9.3f by %9.3f um, %11.2f um2, %.3f to 1" $label $width $height $area($label) $ratio]
  set figure($label) [format "%s %.3f by %.3f um (%.3f to 1)" $label $width $height $ratio]
  if {$ratio < [lindex $ratio_range 0] || $ratio > [lindex $ratio_range 1]} {
    lappend missed "$label ratio outside its range"
  }
}

# Filler cells are left out, so that a filled database reads as placed.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [string match FILLER* [$master getName]]} {
    continue
  }
  set size [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
  } else {
    set cell_area [expr {$cell_area + $size}]
  }
}
puts [format "standard cells %.2f um2, macros %.2f um2" $cell_area $macro_area]
if {$area(core) <= 0} {
  record outline 0 "no core area in $database"
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $area(core)}]
if {$utilization < [lindex $utilization_range 0] || $utilization > [lindex $utilization_range 1]} {
  lappend missed "utilization outside its range"
}

# verdict
set text [format "utilization %.2f%% (%.1f to %.1f%%), %s, %s, ratio %s" $utilization {*}$utilization_range \
  $figure(die) $figure(core) [join $ratio_range " to "]]
if {[llength $missed]} {
  append text ", " [join $missed ", "]
}
record outline [expr {[llength $missed] == 0}] $text
