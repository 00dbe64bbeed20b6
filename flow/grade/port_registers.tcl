# port registers beside their pins
# The registers that drive m_mv and those that capture s_video and s_mv are
# placed beside their pins, so that each port wire is driven once from next
# to its pin and the wire across the die falls in a register-to-register
# path. Sourced ahead of global placement, the hook fixes them there while
# the placer runs, and sourced again after it, frees them for legalization.
set port_status [expr {[info exists ::env(PORT_REGISTERS_STATUS)] ? $::env(PORT_REGISTERS_STATUS) : "FIRM"}]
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

  # The scan flops have only QN, so an output register drives its pin
  # through an inverter, and repair may have added buffers after it.
  set iterms [$net getITerms]
  if {[string match m_mv_* $name]} {
    for {set level 0} {$level < 4} {incr level} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![regexp {^(INV|BUF)} [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
      set iterms [$net getITerms]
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
    $inst setPlacementStatus $port_status
    lappend ::port_registers $inst
  }
}
puts "port registers: $east beside the east pins, $west beside the west pins"
if {$east == 0 || $west == 0} {
  error "no port register found on the east or the west edge"
}
