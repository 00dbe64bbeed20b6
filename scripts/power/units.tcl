# Every cell whose name starts with a top-level instance (u_edge_unit/...)
# belongs to that unit. Clock, hold and port buffers added at the top level
# carry no such name.
proc unit_of {name} {
  if {[regexp {^(u_[A-Za-z0-9_]+)[/.]} $name -> unit]} {
    return $unit
  }
  return ""
}
