# make eco2-cap-round-probe: a new net NAME whose one wire is the upright
# 18 nm wide stub BOX {layer x1 y1 x2 y2}, in database units
proc add_stub {name box} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  lassign $box layer x1 y1 x2 y2
  set net [odb::dbNet_create $block $name]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath [$tech findLayer $layer] ROUTED
  set xc [expr {($x1 + $x2) / 2}]
  $encoder addPoint $xc [expr {$y1 + 9}]
  $encoder addPoint $xc [expr {$y2 - 9}]
  $encoder end
  return $net
}
