# capture gates on the free-running net
# The clock gates on the free-running net switch their clock pins on every
# edge, idle or not. An ICGx4DC's clock pin carries 6.2 fF and an ICGx3's
# 2.3 fF, and each of these gates drives only the root buffer of its own
# tree, so they take ICGx3. Their branches are then balanced again on the
# free-running net.
set small_gate [$db findMaster ICGx3_ASAP7_75t_L]
set swapped 0
set gates_net [$block findNet core_clk_free_gates]
if {$gates_net eq "NULL"} {
  error "no net core_clk_free_gates"
}
foreach iterm [clock_pin_loads $gates_net] {
  set inst [$iterm getInst]
  if {[string match ICG*DC* [[$inst getMaster] getName]]} {
    $inst swapMaster $small_gate
    incr swapped
  }
}
puts $report "free-running capture gates set to ICGx3: $swapped"
if {$swapped == 0} {
  error "no clock gate found on the free-running net"
}
detailed_placement -max_displacement {1000 200}
estimate_parasitics -placement
foreach step {18.0 14.0} {
  update_latency
  balance_net $free_net $step
  detailed_placement -max_displacement {1000 200}
  estimate_parasitics -placement
}
puts $report [format "free-running branches balanced again: %d delay buffers in all" $delay_buffers]
report_latency $report "capture gates"
