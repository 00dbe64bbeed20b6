# port registers beside their pins
# The registers that drive m_mv and those that capture s_video and s_mv are
# fixed beside their pins while global placement runs, so that each port wire
# is driven once from next to its pin and the wire across the die falls in a
# register-to-register path. Sourced again after global placement, the hook
# frees them for legalization.
if {[info exists ::port_registers]} {
  foreach inst $::port_registers {
    $inst setPlacementStatus PLACED
  }
  puts "port registers: [llength $::port_registers] freed for legalization"
  return
}

set core [$block getCoreArea]
set inset [expr {round(1.0 * $dbu)}]
set ::port_registers {}
set east 0
set west 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match m_mv_* $name] && ![string match s_mv_* $name] && ![string match s_video_* $name]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set box [$bterm getBBox]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  # the scan flops have only QN, so an output register drives its pin
  # through an inverter
  set iterms [$net getITerms]
  set driver [$net getFirstOutput]
  if {[string match m_mv_* $name] && $driver ne "NULL"
      && [regexp {^(INV|BUF)} [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      set iterms [[$input getNet] getITerms]
    }
  }
  foreach iterm $iterms {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    if {[string match m_mv_* $name]} {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set x [expr {[$core xMax] - $inset - [[$inst getMaster] getWidth]}]
      incr east
    } else {
      if {[[$iterm getMTerm] getName] ne "D"} {
        continue
      }
      set x [expr {[$core xMin] + $inset}]
      incr west
    }
    $inst setLocation $x [expr {max([$core yMin], min($pin_y, [$core yMax] - [[$inst getMaster] getHeight]))}]
    $inst setPlacementStatus FIRM
    lappend ::port_registers $inst
  }
}
puts "port registers: $east beside the east pins, $west beside the west pins"
if {$east == 0 || $west == 0} {
  error "no port register found on the east or the west edge"
}
