set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD_DIR)
set sdc $::env(FLOW_SDC)
set output $::env(CTS_OUTPUT)

source $platform/liberty_suppressions.tcl
define_corners ss ff
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner ss $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner ff $lib
}
read_db $build/place/band_detector.odb
source $platform/setRC.tcl
source $sdc
# scan_en and test_mode are held by case analysis in both sign-off modes, so
# no path from them is timed there. Their setup check at 1 GHz is left out
# of repair, which would otherwise grow the scan enable tree. Hold stays.
set_false_path -setup -from [get_ports {scan_en test_mode}]
# LVT serves the flops and the clock tree, and repair too where REPAIR_LVT is 1
if {!$::env(REPAIR_LVT)} {
  set_dont_use [get_lib_cells */*_ASAP7_75t_L]
}
foreach pattern $::env(DONT_USE_CELLS) {
  set_dont_use [get_lib_cells */$pattern]
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
file mkdir [file dirname $output]
set report [open [file rootname $output].rpt w]

# root gates on the clock pin
set clock_port [$block findBTerm core_clk]
set pin_box [$clock_port getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set port_net [$clock_port getNet]

set root_gates {}
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]] && [string match *clock_control* [$inst getName]]} {
    lappend root_gates $inst
  }
}
if {[llength $root_gates] == 0} {
  error "no clock gate of clock_control is driven by core_clk"
}

set strong_gate [$db findMaster $::env(CTS_ROOT_GATE)]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set gate_distance 20.0
foreach gate $root_gates {
  $gate swapMaster $strong_gate
  set box [$gate getBBox]
  set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2 - $pin_x, ([$box yMin] + [$box yMax]) / 2 - $pin_y) / $dbu}]
  puts $report [format "root gate %-40s %-22s %5.1f um from core_clk" [$gate getName] [[$gate getMaster] getName] $distance]
  if {$distance > $gate_distance} {
    error "[$gate getName] is [format %.1f $distance] um from the core_clk pin"
  }
}

# The port drives one buffer at the pin. Its net carries the root gates and
# a second buffer, under which the tree of the free-running sinks (the gates'
# enable flops, the stream valid flops and the capture gates) is built, so
# that no tree buffer stands between the pin and a root gate.
set core [$block getCoreArea]
set root_y [expr {max($pin_y, [$core yMin] + $dbu)}]
set root_net [odb::dbNet_create $block core_clk_root]
set free_net [odb::dbNet_create $block core_clk_free]
foreach iterm [$port_net getITerms] {
  set target [expr {[$iterm getInst] in $root_gates ? $root_net : $free_net}]
  $iterm disconnect
  $iterm connect $target
}
set root_buffer [odb::dbInst_create $block [$db findMaster $::env(CTS_ROOT_BUFFER)] clock_root]
[$root_buffer findITerm A] connect $port_net
[$root_buffer findITerm Y] connect $root_net
$root_buffer setLocation $pin_x $root_y
set free_buffer [odb::dbInst_create $block [$db findMaster $::env(CTS_FREE_BUFFER)] clock_free]
[$free_buffer findITerm A] connect $root_net
[$free_buffer findITerm Y] connect $free_net
$free_buffer setLocation [expr {$pin_x + 3 * $dbu}] $root_y
foreach inst [list $root_buffer $free_buffer] {
  $inst setPlacementStatus PLACED
}
foreach net [list $port_net $root_net $free_net] {
  $net setSigType CLOCK
}

# clock nets below a port, through buffers and gates
proc clock_nets_below {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(ICG|BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets {*}[clock_nets_below [$output getNet]]
        }
      }
    }
  }
  return $nets
}

proc clock_pin_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# leaf gates
# Each gate below a root gate drives its registers with no tree. A gate
# with more sinks than one gate drives well is cloned, and each copy takes
# the sinks of one region. The gates on the free-running net keep one copy
# and a tree of their own, because a tree ahead of them runs in idle too.
# Cloned across the die, they put 52 buffers on the free-running net.
set leaf_fanout 16
set leaf_span 40.0
set leaf_strong_fanout 8
set leaf_gates {}
set free_gate_nets {}
foreach net [clock_nets_below $free_net] {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    lappend free_gate_nets [$net getName]
  }
}
foreach gate $root_gates {
  foreach net [lrange [clock_nets_below [[$gate findITerm GCLK] getNet]] 1 end] {
    lappend leaf_gates [[$net getFirstOutput] getInst]
  }
}

# sinks split in halves along the longer side until each part is small and
# close enough for one gate
proc split_sinks {sinks} {
  global leaf_fanout leaf_span dbu
  set placed {}
  foreach sink $sinks {
    lassign [$sink getAvgXY] found x y
    lappend placed [list $sink $x $y]
  }
  set xs [lmap entry $placed {lindex $entry 1}]
  set ys [lmap entry $placed {lindex $entry 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $leaf_fanout && $width + $height <= $leaf_span * $dbu} {
    return [list $sinks]
  }
  set placed [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $placed]
  set cut [expr {[llength $placed] / 2}]
  set low [lmap entry [lrange $placed 0 [expr {$cut - 1}]] {lindex $entry 0}]
  set high [lmap entry [lrange $placed $cut end] {lindex $entry 0}]
  return [concat [split_sinks $low] [split_sinks $high]]
}

set clones 0
foreach gate $leaf_gates {
  set gate_net [[$gate findITerm GCLK] getNet]
  set sinks [clock_pin_loads $gate_net]
  set index 0
  foreach part [split_sinks $sinks] {
    if {$index == 0} {
      set copy $gate
      set copy_net $gate_net
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$index"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set copy_net [odb::dbNet_create $block "[$gate_net getName]_copy$index"]
      $copy_net setSigType CLOCK
      [$copy findITerm GCLK] connect $copy_net
      foreach sink $part {
        $sink disconnect
        $sink connect $copy_net
      }
      incr clones
    }
    set sum_x 0
    set sum_y 0
    foreach sink $part {
      lassign [$sink getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    $copy setLocation [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]
    $copy setPlacementStatus PLACED
    if {[llength $part] > $leaf_strong_fanout} {
      $copy swapMaster $strong_gate
    }
    incr index
  }
}
puts $report "leaf gates [llength $leaf_gates], copies added $clones"

# A root gate drives one strong buffer beside it, and that buffer drives the
# long wire to the centre of the group's tree. Driven by the gate itself,
# the wire costs over 100 ps at SS.
set drive_master [$db findMaster BUFx24_ASAP7_75t_L]
set clock_nets $free_gate_nets

# free-running tree
# The free-running net runs in idle too, so its sinks get the smallest tree
# that serves them: one buffer for the capture gates and one for the
# free-running flops, each at the centre of its sinks, and the free buffer at
# the centre of the two. Kept apart, the flops (early, with no gate and tree
# behind them) are lifted by one delay chain for all of them. The tree
# builder had built this net from BUFx12 cells, with a register tree and a
# gate tree side by side and 30 buffers in all on the ungated clocks.
set free_part_master [$db findMaster BUFx4_ASAP7_75t_L]
set free_gates {}
set free_flops {}
foreach sink [clock_pin_loads $free_net] {
  if {[string match ICG* [[[$sink getInst] getMaster] getName]]} {
    lappend free_gates $sink
  } else {
    lappend free_flops $sink
  }
}

set part_x 0
set part_y 0
set free_parts 0
foreach {kind part} [list gates $free_gates flops $free_flops] {
  if {[llength $part] == 0} {
    continue
  }
  incr free_parts
  set buffer [odb::dbInst_create $block $free_part_master clock_free_$kind]
  set part_net [odb::dbNet_create $block core_clk_free_$kind]
  $part_net setSigType CLOCK
  [$buffer findITerm A] connect $free_net
  [$buffer findITerm Y] connect $part_net
  set sum_x 0
  set sum_y 0
  foreach sink $part {
    lassign [$sink getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
    $sink disconnect
    $sink connect $part_net
  }
  set x [expr {$sum_x / [llength $part]}]
  set y [expr {$sum_y / [llength $part]}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr part_x $x
  incr part_y $y
  puts $report [format "free-running %s: %d sinks, buffer at %.1f %.1f um" $kind [llength $part] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  if {$kind ne "flops"} {
    continue
  }

  # free-running flop leaves
  # The free-running flops lie in a few places across the die (the clock
  # control's enables at the bottom edge, the edge unit's and the
  # synchronizers' flops in the middle). On one buffer their clock pins saw
  # 74 to 119 ps of slew at TT, over the specification's 60 ps, so each group
  # of at most 8 flops within 40 um gets a BUFx2 of its own below the flops'
  # buffer, and all stay behind one delay chain.
  set saved [list $leaf_span $leaf_fanout]
  set leaf_span 40.0
  set leaf_fanout 8
  set regions [split_sinks $part]
  lassign $saved leaf_span leaf_fanout
  set index 0
  foreach region $regions {
    incr index
    set leaf [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] clock_free_flops_leaf$index]
    set leaf_net [odb::dbNet_create $block core_clk_free_flops_leaf$index]
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect $part_net
    [$leaf findITerm Y] connect $leaf_net
    set sum_x 0
    set sum_y 0
    foreach sink $region {
      lassign [$sink getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
      $sink disconnect
      $sink connect $leaf_net
    }
    set x [expr {$sum_x / [llength $region]}]
    set y [expr {$sum_y / [llength $region]}]
    $leaf setLocation $x $y
    $leaf setPlacementStatus PLACED
    puts $report [format "  leaf %d: %d flops, BUFx2 at %.1f %.1f um" $index [llength $region] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}
if {$free_parts > 0} {
  $free_buffer setLocation [expr {$part_x / $free_parts}] [expr {$part_y / $free_parts}]
}
foreach gate $root_gates {
  set gate_net [[$gate findITerm GCLK] getNet]
  set tree_net [odb::dbNet_create $block "[$gate_net getName]_tree"]
  $tree_net setSigType CLOCK
  foreach iterm [clock_pin_loads $gate_net] {
    $iterm disconnect
    $iterm connect $tree_net
  }
  set drive [odb::dbInst_create $block $drive_master "[$gate getName]_drive"]
  [$drive findITerm A] connect $gate_net
  [$drive findITerm Y] connect $tree_net
  set box [$gate getBBox]
  $drive setLocation [$box xMin] [expr {[$box yMin] + 2 * $row_height}]
  $drive setPlacementStatus PLACED
  lappend clock_nets [$tree_net getName]
}

# tree
# Trees are built on the capture gates' nets (the gates on the free-running
# net), on each root gate's net and on the ring clock. The other leaf gates'
# nets get none.
foreach net [clock_nets_below [[$block findBTerm ring_clk] getNet]] {
  lappend clock_nets [$net getName]
}
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
unset_dont_use [get_lib_cells */$clock_buffers]
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12_ASAP7_75t_L \
  -clk_nets $clock_nets -sink_clustering_buffer BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -repair_clock_nets -dont_use_dummy_load
set_dont_use [get_lib_cells */$clock_buffers]

# capture gates
# The capture gates are moved beside their buffer once their trees stand,
# since the tree builder puts a gate back by its sinks. Where they sat by
# their registers, that buffer's net ran to both die edges (79 fF, 43 uW in
# idle). The wire from each gate to its tree toggles only while it is open.
set capture_buffer [$block findInst clock_free_gates]
if {$capture_buffer ne "NULL"} {
  foreach sink $free_gates {
    [$sink getInst] setLocation {*}[$capture_buffer getLocation]
  }
}

# The ring clock runs at 100 MHz in idle too. The tree builder builds its
# part ahead of the ring's clock gates from BUFx12 cells, whose own
# switching power is about three times a BUFx4's, on nets of at most 31 fF;
# they take the smaller size. A leaf buffer of the free-running ring
# registers (up to 16 flops) takes BUFx6f, since on a BUFx4 their clock pins
# came within 1 ps of the 60 ps slew limit. The slow-stage pass below
# reaches only core_clk.
set ring_leaf_master [$db findMaster BUFx6f_ASAP7_75t_L]
set ring_small 0
set pending [list [[$block findBTerm ring_clk] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach load [clock_pin_loads $net] {
    set inst [$load getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set buffer_net [[$inst findITerm Y] getNet]
      set master $free_part_master
      foreach sink [clock_pin_loads $buffer_net] {
        if {![regexp {^(BUF|ICG)} [[[$sink getInst] getMaster] getName]]} {
          set master $ring_leaf_master
        }
      }
      $inst swapMaster $master
      incr ring_small
      lappend pending $buffer_net
    }
  }
}
puts $report "ring_clk tree ahead of the gates: $ring_small buffers set to BUFx4, leaves of registers to BUFx6f"

# SRAM clock pins
# A macro's clock pin carries 25 fF, which slows a tree leaf that also
# drives clock gates, so each pin gets a buffer of its own beside it.
set sram_buffer_master [$db findMaster BUFx12_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set net [$clock_pin getNet]
  if {$net eq "NULL"} {
    continue
  }
  set buffer [odb::dbInst_create $block $sram_buffer_master "[$inst getName]_clock"]
  set buffered [odb::dbNet_create $block "[$inst getName]_clock_net"]
  $buffered setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  $clock_pin disconnect
  $clock_pin connect $buffered
  lassign [$clock_pin getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
detailed_placement -max_displacement {1000 200}
check_placement

# constraints against the built tree
set ::clock_tree_built 1
source $sdc
set_false_path -setup -from [get_ports {scan_en test_mode}]
estimate_parasitics -placement

# latency of each register, by the root gate above it
proc root_group {pin} {
  global root_gates
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return free
    }
    set inst [$driver getInst]
    if {$inst in $root_gates} {
      return [regsub {^.*u_gate_([a-z]+).*$} [$inst getName] {\1}]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    set net [$input getNet]
  }
  return free
}

proc report_latency {channel stage} {
  set spread {}
  foreach {corner side} {ss max ff min} {
    foreach pin [all_registers -clock core_clk -clock_pins] {
      set time [get_property $pin arrival_${side}_rise]
      set group [root_group $pin]
      if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
        set group "$group sram"
      }
      dict lappend spread [list $group $corner] $time
      dict lappend spread [list all $corner] $time
    }
  }
  puts $channel "$stage core_clk latency (ps)"
  puts $channel [format "%-20s %-6s %6s %8s %8s %8s" group corner sinks min max spread]
  foreach key [lsort [dict keys $spread]] {
    set times [dict get $spread $key]
    lassign $key group corner
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts $channel [format "%-20s %-6s %6d %8.1f %8.1f %8.1f" $group $corner [llength $times] \
      $low $high [expr {$high - $low}]]
  }
  flush $channel
}

report_latency $report tree

# slow tree stages
# A tree buffer or gate that takes more than 60 ps at SS drives a long or
# heavy net, so it gets the next size up, twice at most. So does one whose
# flops see more than 52 ps of clock slew at SS here: routed, such a leaf's
# flops reached the specification's 60 ps at TT.
set next_size {
  BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
  BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
  BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L ICGx4DC_ASAP7_75t_L ICGx5p33DC_ASAP7_75t_L
  ICGx5p33DC_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L
}
set stage_limit 60.0
set slew_limit 52.0
foreach pass {1 2} {
  set resized 0
  foreach net [clock_nets_below $port_net] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![dict exists $next_size $master]} {
      continue
    }
    set cell [get_cells -quiet [$inst getName]]
    if {$cell eq ""} {
      continue
    }
    set stage_input [get_pins -quiet -of_objects $cell -filter "name == A || name == CLK"]
    set stage_output [get_pins -quiet -of_objects $cell -filter "direction == output"]
    if {$stage_input eq "" || $stage_output eq ""} {
      continue
    }
    set delay [expr {[get_property $stage_output arrival_max_rise] - [get_property $stage_input arrival_max_rise]}]
    set sink_slew 0.0
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $stage_output] -filter "direction == input"] {
      if {[get_property $pin is_register_clock] &&
          ![string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
        set sink_slew [expr {max($sink_slew, [get_property $pin slew_max])}]
      }
    }
    if {$delay > $stage_limit || $sink_slew > $slew_limit} {
      $inst swapMaster [$db findMaster [dict get $next_size $master]]
      incr resized
    }
  }
  puts $report "pass $pass: $resized slow tree stages resized"
  detailed_placement -max_displacement {1000 200}
  estimate_parasitics -placement
}
report_latency $report resized

# latency balancing
# The group trees differ in depth, and inside a group the registers behind
# leaf gates come later than those on the tree itself. Two levels are
# balanced from the latencies at SS: inside each group, the branches that
# leave its drive buffer, and then the groups against each other, each by a
# chain of delay buffers ahead of the early branch. A root gate's chain
# stands behind the gate, so that it stops with the gate. Each pass counts
# more delay per buffer than a buffer gives, and the next makes up the rest.
set delay_master [$db findMaster BUFx2_ASAP7_75t_L]
set balance_tolerance 8.0
set delay_buffers 0

proc add_delay {net loads count} {
  global block delay_master delay_buffers
  lassign [[lindex $loads 0] getAvgXY] found x y
  set from $net
  for {set i 0} {$i < $count} {incr i} {
    incr delay_buffers
    set buffer [odb::dbInst_create $block $delay_master clock_delay_$delay_buffers]
    set to [odb::dbNet_create $block clock_delay_net_$delay_buffers]
    $to setSigType CLOCK
    [$buffer findITerm A] connect $from
    [$buffer findITerm Y] connect $to
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set from $to
  }
  foreach load $loads {
    $load disconnect
    $load connect $from
  }
}

# register latencies below a clock pin, through buffers and gates
proc branch_latencies {iterm} {
  global latency
  if {[dict exists $latency $iterm]} {
    return [list [dict get $latency $iterm]]
  }
  set times {}
  foreach output [[$iterm getInst] getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      foreach load [clock_pin_loads [$output getNet]] {
        lappend times {*}[branch_latencies $load]
      }
    }
  }
  return $times
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Each branch of the net is lifted until its latest register meets the
# latest register of its siblings, but not beyond the latest register of
# the SAD lanes, the largest group and the one that sets the insertion delay.
proc balance_net {net step} {
  global balance_tolerance balance_ceiling
  set branches {}
  foreach load [clock_pin_loads $net] {
    set times [branch_latencies $load]
    if {[llength $times]} {
      lappend branches [list $load [tcl::mathfunc::max {*}$times]]
    }
  }
  if {[llength $branches] < 2} {
    return
  }
  set top [expr {min([tcl::mathfunc::max {*}[lmap branch $branches {lindex $branch 1}]], $balance_ceiling)}]
  foreach branch $branches {
    lassign $branch load latest
    set count [expr {int(($top - $latest) / $step)}]
    if {$top - $latest > $balance_tolerance && $count > 0} {
      set gate [$load getInst]
      if {[string match ICG* [[$gate getMaster] getName]]} {
        set gated [[$gate findITerm GCLK] getNet]
        add_delay $gated [clock_pin_loads $gated] $count
      } else {
        add_delay $net [list $load] $count
      }
    }
  }
}

proc update_latency {} {
  global latency
  set latency {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    dict set latency [sta::sta_to_db_pin $pin] [get_property $pin arrival_max_rise]
  }
}

set group_nets [list $free_net]
foreach gate $root_gates {
  lappend group_nets [$block findNet "[[[$gate findITerm GCLK] getNet] getName]_tree"]
}
update_latency
set lanes_times {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {[string match *gate_lanes* [root_group $pin]] || [root_group $pin] eq "lanes"} {
    lappend lanes_times [dict get $latency [sta::sta_to_db_pin $pin]]
  }
}
set balance_ceiling [tcl::mathfunc::max {*}$lanes_times]
puts $report [format "balancing to %.1f ps, the latest register of the SAD lanes" $balance_ceiling]
# An SRAM whose clock comes later than the lanes' latest register is
# moved one level up its tree, twice at most.
foreach pass {1 2} {
  set moved 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set clock_pin [$inst findITerm clk]
    if {![dict exists $latency $clock_pin] || [dict get $latency $clock_pin] <= $balance_ceiling} {
      continue
    }
    set buffer_input [[[$clock_pin getNet] getFirstOutput] getInst]
    set leaf [[[$buffer_input findITerm A] getNet] getFirstOutput]
    if {$leaf eq "NULL" || ![string match BUF* [[[$leaf getInst] getMaster] getName]]} {
      continue
    }
    set input [$buffer_input findITerm A]
    $input disconnect
    $input connect [[[$leaf getInst] findITerm A] getNet]
    incr moved
  }
  puts $report "pass $pass: $moved SRAM clocks moved up one level"
  estimate_parasitics -placement
  update_latency
}

foreach {level step} {groups 24.0 groups 18.0 root 24.0 root 18.0 root 14.0} {
  update_latency
  if {$level eq "groups"} {
    foreach net $group_nets {
      balance_net $net $step
    }
  } else {
    balance_net $root_net $step
  }
  puts $report [format "balancing %s: %d delay buffers in all" $level $delay_buffers]
  detailed_placement -max_displacement {1000 200}
  estimate_parasitics -placement
}

# early leaf gates
# A branch is lifted by its latest register, so a leaf gate whose registers
# all come early can stay behind inside a branch that also holds late ones.
# The profile group's address registers stood 75 ps before the ceiling at
# SS, and core_clk skew read 91.5 ps on the routed design. Each leaf gate
# whose earliest register is more than 55 ps before the ceiling gets delay
# buffers behind it, as far as its latest register allows.
foreach step {18.0 14.0} {
  update_latency
  set lifted 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || $inst in $root_gates} {
      continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
      continue
    }
    set loads [clock_pin_loads $gated]
    set times {}
    foreach load $loads {
      if {[dict exists $latency $load]} {
        lappend times [dict get $latency $load]
      }
    }
    if {[llength $times] == 0} {
      continue
    }
    set want [expr {$balance_ceiling - 55.0 - [tcl::mathfunc::min {*}$times]}]
    set room [expr {$balance_ceiling - [tcl::mathfunc::max {*}$times]}]
    set count [expr {int(min($want, $room) / $step)}]
    if {$count > 0} {
      add_delay $gated $loads $count
      incr lifted
    }
  }
  puts $report [format "early leaf gates: %d lifted, %d delay buffers in all" $lifted $delay_buffers]
  detailed_placement -max_displacement {1000 200}
  estimate_parasitics -placement
}
check_placement

report_latency $report balanced

# a grade's own changes to the built tree
if {$::env(CTS_HOOK) ne ""} {
  source $::env(CTS_HOOK)
}

# port budgets against the balanced tree
source $sdc
set_false_path -setup -from [get_ports {scan_en test_mode}]
estimate_parasitics -placement

proc report_slack {channel stage} {
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    set figures {}
    foreach side {max min} {
      lappend figures [sta::format_time [sta::worst_slack_scene $scene $side] 1] \
        [sta::format_time [sta::total_negative_slack_scene_cmd $scene $side] 1]
    }
    puts $channel [format "%s %s setup wns %s tns %s hold wns %s tns %s" $stage $corner {*}$figures]
  }
  flush $channel
}
report_slack $report tree

# repair at SS for setup and at FF for hold
# The hold margin covers the difference between placement estimates and
# extracted wires. The HB delay cells, which the weak-cell pattern bars, are
# let in for hold alone, since the ring_clk paths carry 300 ps of hold
# uncertainty and each HB cell gives about twice the delay of a buffer.
repair_timing -setup -setup_margin 10 -repair_tns 100
set hold_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_R}]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 15 -max_buffer_percent 40
set_dont_use $hold_cells
detailed_placement -max_displacement {1000 200}
estimate_parasitics -placement

# ring hold padding
# The ring_clk hold uncertainty of 300 ps needs about 200 ps more on each
# hop of the ring's scan chain than the shift path has, and repair_timing
# stops short of it (RSZ-0064). Each register input still short of hold
# gets a chain of HB4xp67 cells ahead of it, counted at 35 ps a cell at FF,
# in two rounds.
set hold_master [$db findMaster HB4xp67_ASAP7_75t_R]
set padding_cells 0
foreach pass {1 2} {
  set padded 0
  foreach pin [all_registers -clock ring_clk -data_pins] {
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack >= 0} {
      continue
    }
    set count [expr {int(ceil((15.0 - $slack) / 35.0))}]
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    set from [$iterm getNet]
    for {set i 0} {$i < $count} {incr i} {
      incr padding_cells
      set cell [odb::dbInst_create $block $hold_master ring_hold_$padding_cells]
      set to [odb::dbNet_create $block ring_hold_net_$padding_cells]
      [$cell findITerm A] connect $from
      [$cell findITerm Y] connect $to
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      set from $to
    }
    $iterm disconnect
    $iterm connect $from
    incr padded
  }
  puts $report "ring hold round $pass: $padded inputs padded, $padding_cells cells in all"
  detailed_placement -max_displacement {1000 200}
  estimate_parasitics -placement
}
check_placement
write_db $output
estimate_parasitics -placement

report_latency $report repaired
report_slack $report repaired
report_clock_skew -setup
report_clock_skew -hold
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew capacitance fanout}
report_design_area
close $report
