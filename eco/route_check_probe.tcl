# The stage's check must report a wire of another net placed 8 nm from an M2
# wire of the fold's new net in the routed database, where M2 needs 18 nm.
source [file dirname [info script]]/route_check.tcl
read_db $::env(PROBE_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set target {}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set paths [odb::dbWirePathItr]
$paths begin [[$block findNet eco2_fold_enabled] getWire]
while {[$paths getNextPath $path] && $target eq {}} {
  while {[$paths getNextShape $path_shape]} {
    set shape [$path_shape cget -shape]
    if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M2"} {
      set box [$shape getBox]
      set target [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      break
    }
  }
}
if {$target eq {}} {
  error "eco2_fold_enabled has no M2 wire"
}
lassign $target x1 y1 x2 y2
set window [list [expr {$x1 - 1000}] [expr {$y1 - 1000}] [expr {$x2 + 1000}] [expr {$y2 + 1000}]]
set before [llength [window_markers $window $::env(PROBE_DIR)/before.rpt]]

set probe [odb::dbNet_create $block probe]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $probe]
$encoder newPath [$tech findLayer M2] ROUTED
$encoder addPoint [expr {$x1 + 9}] [expr {$y2 + 17}]
$encoder addPoint [expr {$x2 - 9}] [expr {$y2 + 17}]
$encoder end
set found 0
foreach marker [window_markers $window $::env(PROBE_DIR)/after.rpt] {
  lassign $marker type layer x y nets
  puts "marker: $type on $layer at $x $y between $nets"
  if {"probe" in $nets && "eco2_fold_enabled" in $nets} {
    incr found
  }
}
puts "$before markers before the probe wire, $found between it and eco2_fold_enabled"
if {$before != 0 || $found == 0} {
  error "the check did not find the probe wire alone"
}
