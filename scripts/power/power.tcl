suppress_msg 1212
source [file join [file dirname [info script]] windows.tcl]
source [file join [file dirname [info script]] units.tcl]

set power_dir $::env(POWER_DIR)
set stage $::env(POWER_STAGE)
set report_path $::env(POWER_REPORT)
# limits, which the bad-input demonstration lowers
set idle_limit 0.15
set partial_limit 0.60
if {[info exists ::env(POWER_LIMITS)]} {
  lassign $::env(POWER_LIMITS) idle_limit partial_limit
}
set supply 0.70

proc fail {message} {
  puts "POWER FAIL $message"
  exit 1
}

proc uw {watts} {
  return [format %.1f [expr {$watts * 1e6}]]
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# project commit
# A copy of the sources outside the checkout (eco/eco.mk) can't ask git, so
# its make is given the project's commit in POWER_COMMIT and POWER_CHANGED.
# Both are read before the analysis, so that a run without them stops at once.
if {[info exists ::env(POWER_COMMIT)]} {
  set commit [string trim $::env(POWER_COMMIT)]
  set changes [expr {[info exists ::env(POWER_CHANGED)] ? [string trim $::env(POWER_CHANGED)] : ""}]
} elseif {[catch {exec git rev-parse --short HEAD} commit] || [catch {exec git status --porcelain -- rtl tb design.json eco/*.patch} status]} {
  fail "no commit: POWER_COMMIT is not set and git gives none in [pwd]"
} else {
  set changes [expr {[string trim $status] eq "" ? "no" : "yes"}]
}
if {$commit eq ""} {
  fail "no commit: POWER_COMMIT is set but empty"
}
if {![regexp {^[0-9a-f]{7,40}$} $commit]} {
  fail "the commit '$commit' is not a hash"
}
if {$changes ni {yes no}} {
  fail "POWER_CHANGED is '$changes', not yes or no"
}
set changed [expr {$changes eq "yes" ? ", with uncommitted changes to rtl, tb or the ECO patches" : ""}]

# core period of the configuration, which every window's bench clock must match
# The name keeps clear of the constraints' own core_period, which read_sdc
# sets in the same scope in ps.
if {[catch {configured_period_ns} configured_period]} {
  fail $configured_period
}
foreach name [dict keys $windows] {
  if {[catch {check_period $name [window_result $power_dir/$name.log] $configured_period} message]} {
    fail $message
  }
}

# libraries at TT for every Vt in the netlist
set netlist $power_dir/netlist.v
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set netlist_text [read_text $netlist]
set vts {}
foreach {match suffix} [regexp -all -inline {_ASAP7_75t_(R|L|SL)\s} $netlist_text] {
  dict set vts [dict get {R RVT L LVT SL SLVT} $suffix] 1
}
unset netlist_text
if {[dict size $vts] == 0} {
  fail "no ASAP7 cells in $netlist"
}
foreach vt [dict keys $vts] {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set files [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]
    if {[llength $files] != 1} {
      fail "expected one TT Liberty file for $group $vt, found [llength $files]"
    }
    read_liberty [lindex $files 0]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram_256x128.lib

# design, from the netlist or from a laid-out database
set database [expr {[info exists ::env(POWER_DB)] ? $::env(POWER_DB) : ""}]
set spef [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
if {$database eq ""} {
  read_verilog $netlist
  link_design band_detector
} else {
  read_db $database

  # Instance names take dots for slashes, as the SAIF gives them. Tree
  # buffers named after a gated clock net keep the net's escape before the
  # slash, and it must go too, or the SPEF read back misses their pins and
  # the nets that drive them get no wire capacitance.
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string first / $name] >= 0 && ![$inst rename [string map [list "\\/" . / .] $name]]} {
      fail "$name cannot take the name that the SAIF gives it"
    }
  }
}

# a tree exists once buffers hang on the core_clk port
set tree_buffers 0
if {$database ne ""} {
  foreach pin [sta::net_load_pins [get_nets core_clk]] {
    if {[string match BUF* [get_property [get_cells -of_objects $pin] ref_name]]} {
      incr tree_buffers
    }
  }
}
set ::clock_tree_built [expr {$tree_buffers > 0}]
read_sdc constraints/func.sdc
set sdc_period [expr {[get_property [get_clocks core_clk] period] / 1000.0}]
if {abs($sdc_period - $configured_period) > 0.001 * $configured_period} {
  fail "constraints/func.sdc gives core_clk a period of $sdc_period ns, the configuration $configured_period ns"
}

# parasitics: a SPEF of the database, extraction of its routing, or
# placement estimates
# The clocks are propagated while the wires are estimated, because ideal
# clock nets get no estimate.
set routed 0
if {$database eq ""} {
  set parasitics "none (synthesized netlist)"
} else {
  set platform $::env(FLOW_HOME)/platforms/asap7
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set_propagated_clock [all_clocks]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      incr routed
    }
  }
  if {[catch {
    if {$spef ne ""} {
      read_spef $spef
      set parasitics "read from $spef"
    } elseif {$routed > 0} {
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $platform/rcx_patterns.rules
      write_spef $power_dir/extracted.spef
      read_spef $power_dir/extracted.spef
      set parasitics "extracted from $routed routed nets with rcx_patterns.rules"
    } else {
      estimate_parasitics -placement
      set parasitics "estimated from placement (no routing in the database)"
    }
  } message]} {
    fail "parasitics: $message"
  }
}
set scene [sta::cmd_scene]

# every net that drives a load must carry wire capacitance
set bare 0
set loaded 0
if {$database ne ""} {
  foreach net [get_nets *] {
    if {[llength [sta::net_load_pins $net]] == 0} {
      continue
    }
    incr loaded
    if {[$net wire_capacitance $scene max] <= 0.0} {
      incr bare
    }
  }
  if {$loaded == 0 || $bare > 0.01 * $loaded} {
    fail "$bare of $loaded nets have no wire capacitance after the parasitics step"
  }
}

# clock slews
if {$database eq ""} {
  # Clock pins would take the clock's full rate in place of the window's own
  # toggles, so the clocks are removed. The pins on the clock ports' own nets
  # then keep the zero slew of an ideal clock, because the driving cell of
  # the constraints would give them several hundred picoseconds through the
  # unbuffered net.
  delete_clock [all_clocks]
  foreach clock {core_clk ring_clk} {
    set_assigned_transition 0 [sta::net_load_pins [get_nets $clock]]
  }
  set clocking "removed, zero slew on the clock ports' nets, gated branches at the slews of their gates"
} elseif {$::clock_tree_built} {
  set clocking "propagated through the tree, which starts in [expr {$tree_buffers == 1 ? "one buffer" : "$tree_buffers buffers"}] on the core_clk port"
} else {
  # Without a tree a gate drives hundreds of flops through one net, and the
  # slew of several nanoseconds would cap the activity of every pin on it.
  # The clocks therefore stay ideal, at zero slew.
  unset_propagated_clock [all_clocks]
  set clocking "ideal at zero slew (no clock tree in the database)"
}

# clock tree: nets from the clock pins through buffers and clock gates, and
# what they feed. The trunk is the part ahead of the first gate.
set trunk_cells {}
set trunk_gates {}
set branch_cells {}
set free_flops {}
set trunk_cap {core_clk 0.0 ring_clk 0.0}
set port_wire_cap {core_clk 0.0 ring_clk 0.0}
set gates_by_clock {core_clk {} ring_clk {}}
set flops_by_clock {core_clk {} ring_clk {}}
foreach clock {core_clk ring_clk} {
  if {$database ne ""} {
    dict set port_wire_cap $clock [expr {[[get_nets $clock] wire_capacitance $scene max] * 1e15}]
  }
  set pending [list [list [get_nets $clock] 0]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net gated
    set pending [lrange $pending 1 end]
    foreach pin [sta::net_load_pins $net] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      set pin_name [get_property $pin lib_pin_name]
      set port [get_lib_pins [get_name [get_property $cell liberty_cell]]/$pin_name]
      if {[get_full_name $net] eq $clock} {
        dict set trunk_cap $clock [expr {[dict get $trunk_cap $clock] + [get_property $port capacitance]}]
      }
      switch -glob -- $master/$pin_name {
        BUF*/A - INV*/A - HB*/A {
          if {$gated} {
            lappend branch_cells $cell
          } else {
            lappend trunk_cells $cell
          }
          lappend pending [list [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]] $gated]
        }
        ICG*/CLK {
          if {$gated} {
            lappend branch_cells $cell
          } else {
            lappend trunk_gates $cell
            dict lappend gates_by_clock $clock $cell
          }
          lappend pending [list [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]] 1]
        }
        DFF*/CLK - SDF*/CLK {
          if {!$gated} {
            lappend free_flops $cell
            dict lappend flops_by_clock $clock $cell
          }
        }
        fakeram*/clk {
        }
        default {
          fail "$clock reaches [get_full_name $pin] ($master), which is no buffer input or clock pin"
        }
      }
    }
  }
}
set tree_cells [concat $trunk_cells $trunk_gates $branch_cells]
set flop_count [llength [get_cells -hierarchical -filter "ref_name =~ DFF* || ref_name =~ SDF*"]]
set gate_count [llength [get_cells -hierarchical -filter "ref_name =~ ICG*"]]

# breakdown classes: the part of every cell, and its unit
# Cells of the tree that sit at the top level form a unit of their own, so
# that the units' rows add up to the total.
set part_of {}
foreach cell $trunk_cells {
  dict set part_of [get_full_name $cell] ungated
}
foreach cell $trunk_gates {
  dict set part_of [get_full_name $cell] ungated
}
foreach cell $branch_cells {
  dict set part_of [get_full_name $cell] gated
}
set cell_classes {}
set sram_names {}
set units {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] eq ""} {
    continue
  }
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  set unit [unit_of $name]
  if {[string match fakeram* $master]} {
    lappend cell_classes $cell sram $name
    lappend sram_names $name
    dict set sram_masters $name $master
    continue
  }
  if {[dict exists $part_of $name]} {
    set part [dict get $part_of $name]
  } elseif {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $master]} {
    set part sequential
  } else {
    set part combinational
  }
  if {$unit eq ""} {
    set unit [expr {$part in {ungated gated} ? "top.clock" : "top.other"}]
  }
  dict set units $unit 1
  lappend cell_classes $cell $part $unit
}
set units [lsort [dict keys $units]]
set parts {ungated gated sequential combinational}

# per-cell power of one window, in W, by part, by unit and by SRAM
proc breakdown {} {
  global cell_classes scene parts units sram_names
  foreach part $parts {
    set sums(dynamic/$part) 0.0
    set sums(leakage/$part) 0.0
  }
  foreach unit $units {
    set sums(unit/$unit) 0.0
  }
  foreach name $sram_names {
    set sums(sram/$name) 0.0
  }
  foreach {cell part unit} $cell_classes {
    lassign [sta::instance_power $cell $scene] internal switching leakage
    if {$part eq "sram"} {
      set sums(sram/$unit) [expr {$sums(sram/$unit) + $internal + $switching + $leakage}]
      continue
    }
    set sums(dynamic/$part) [expr {$sums(dynamic/$part) + $internal + $switching}]
    set sums(leakage/$part) [expr {$sums(leakage/$part) + $leakage}]
    set sums(unit/$unit) [expr {$sums(unit/$unit) + $internal + $switching + $leakage}]
  }
  return [array get sums]
}

# The clock ports' own nets have no driving cell, so report_power leaves
# them out. Their switching power is added at the clock rate.
proc net_power {capacitance clock} {
  global supply configured_period
  set rate [dict create core_clk [expr {1e9 / $configured_period}] ring_clk 1e8]
  return [expr {$capacitance * 1e-15 * $supply * $supply * [dict get $rate $clock]}]
}
set trunk_net_power 0.0
foreach clock {core_clk ring_clk} {
  set trunk_net_power [expr {$trunk_net_power \
    + [net_power [expr {[dict get $trunk_cap $clock] + [dict get $port_wire_cap $clock]}] $clock]}]
}

proc dynamic_power {cells} {
  global scene
  set total 0.0
  foreach cell $cells {
    lassign [sta::instance_power $cell $scene] internal switching
    set total [expr {$total + $internal + $switching}]
  }
  return $total
}

proc saif_duration {path} {
  set channel [open $path]
  set head [read $channel 2000]
  close $channel
  if {![regexp {\(DURATION\s+(\d+)\)} $head -> duration]} {
    fail "$path: no DURATION"
  }
  return [expr {$duration * [timescale_ps $path] / 1000.0}]
}

# energy of every window
set measured {}
foreach name [dict keys $windows] {
  set log $power_dir/$name.log
  set saif $power_dir/$name.saif
  if {![file exists $log] || ![file exists $saif]} {
    fail "$name: no window log or SAIF in $power_dir"
  }
  if {[catch {window_result $log} result]} {
    fail $result
  }
  set length [expr {[dict get $result end_ns] - [dict get $result start_ns]}]
  if {abs([saif_duration $saif] - $length) > 0.001} {
    fail "$name: the SAIF lasts [saif_duration $saif] ns, the window $length ns"
  }
  sta::redirect_string_begin
  read_saif -scope band_detector_tb/dut $saif
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {unannotated\s+(\d+)} $annotation -> unannotated] || ![regexp {saif\s+(\d+)} $annotation -> annotated]} {
    fail "$name: read_saif annotated nothing"
  }
  if {$unannotated > 0.005 * ($annotated + $unannotated)} {
    fail "$name: $unannotated of [expr {$annotated + $unannotated}] pins have no activity"
  }
  lassign [sta::design_power $scene] total_internal total_switching total_leakage
  lassign [lrange [sta::design_power $scene] 16 18] macro_internal macro_switching macro_leakage
  set dynamic [expr {$total_internal + $total_switching - $macro_internal - $macro_switching}]
  set leakage [expr {$total_leakage - $macro_leakage}]

  # The breakdown must add up to the design's own sums, so that no cell is
  # left out or counted twice. OpenSTA's leakage of the cells one by one
  # comes to about 0.1 uW more than its leakage of the whole design, so the
  # sums are held to 0.5%.
  set split [breakdown]
  set cells_sum 0.0
  set sram_sum 0.0
  dict for {key value} $split {
    if {[string match sram/* $key]} {
      set sram_sum [expr {$sram_sum + $value}]
    } elseif {![string match unit/* $key]} {
      set cells_sum [expr {$cells_sum + $value}]
    }
  }
  set macro_total [expr {$macro_internal + $macro_switching + $macro_leakage}]
  if {abs($cells_sum - $dynamic - $leakage) > 5e-3 * ($dynamic + $leakage)
      || abs($sram_sum - $macro_total) > 5e-3 * $macro_total} {
    fail "$name: the breakdown gives [uw $cells_sum] uW of cells and [uw $sram_sum] uW of SRAMs,\
 the design [uw [expr {$dynamic + $leakage}]] and [uw $macro_total] uW"
  }
  foreach key [dict keys $split] {
    dict set split $key [expr {[dict get $split $key] * $length * 1e3}]
  }

  # energies in pJ
  set tree [dynamic_power $tree_cells]
  dict set measured $name [dict merge $result $split [dict create \
    length $length dynamic_w $dynamic leakage_w $leakage tree_w $tree \
    energy [expr {($dynamic + $leakage) * $length * 1e3}] \
    leakage_energy [expr {$leakage * $length * 1e3}] \
    tree_energy [expr {$tree * $length * 1e3}] \
    gates_w [dynamic_power $trunk_gates] buffers_w [dynamic_power $trunk_cells] \
    branch_w [dynamic_power $branch_cells] \
    core_flops_w [dynamic_power [dict get $flops_by_clock core_clk]] \
    ring_flops_w [dynamic_power [dict get $flops_by_clock ring_clk]] \
    annotated $annotated]]

  # leakage by Vt and the gated clocks that toggle, in the idle window
  if {$name eq "idle.idle"} {
    set open_gates {}
    foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
      set rate [expr {[lindex [get_property [get_pins -of_objects $gate -filter "direction == output"] activity] 0] * 1e-9}]
      if {$rate > 0.001} {
        lappend open_gates [list [get_full_name $gate] $rate]
      }
    }
    set leakage_vt {}
    foreach cell [get_cells -hierarchical *] {
      if {[get_property $cell is_hierarchical]} {
        continue
      }
      set master [get_property $cell ref_name]
      if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> suffix]} {
        continue
      }
      dict incr leakage_count $suffix
      set value [lindex [sta::instance_power $cell $scene] 2]
      dict set leakage_vt $suffix [expr {[dict exists $leakage_vt $suffix] ? [dict get $leakage_vt $suffix] + $value : $value}]
    }
  }
}

# checks on the windows themselves
dict for {name values} $measured {
  set unit [dict get $windows $name unit]
  if {[dict get $windows $name kind] eq "rows"} {
    if {[dict get $values beats] != [dict get $values rows] * $beats_per_row} {
      fail "$name: [dict get $values beats] beats in [dict get $values rows] rows, not full-width lines"
    }
  }
  if {$unit eq "vectors" && [dict get $values vectors_in] != $vectors_per_block_row} {
    fail "$name: [dict get $values vectors_in] vectors entered, not one block row of $vectors_per_block_row"
  }
}

# Whole-frame figures of one part of the energy, with the power of the clock
# ports' nets added. Leakage and the clock tree go through the same sums as
# the total.
proc frame_figures {key added_power} {
  global measured workloads vectors_per_block_row
  set idle [dict get $measured idle.idle]
  set idle_power [expr {[dict get $idle $key] / [dict get $idle length] * 1e-3}]
  set figures [dict create idle [expr {$idle_power + $added_power}]]
  set increments {}
  dict for {workload settings} $workloads {
    set vector_increment [expr {[dict get $measured $workload.vectors $key] - [dict get $measured $workload.reference $key]}]
    dict set increments $workload vectors $vector_increment
    set added 0.0
    dict for {unit count} [dict get $settings count] {
      if {$unit eq "vectors"} {
        set increment $vector_increment
      } else {
        set window [dict get $measured $workload.$unit]
        set share [expr {double([dict get $window vectors_in]) / $vectors_per_block_row}]
        set increment [expr {([dict get $window $key] - $idle_power * [dict get $window length] * 1e3 \
          - $share * $vector_increment) / [dict get $window rows]}]
      }
      dict set increments $workload $unit $increment
      set added [expr {$added + $count * $increment}]
    }
    dict set figures $workload [expr {$idle_power + $added_power + $added * 1e-3 / [dict get $settings frame_ns]}]
  }
  return [list $figures $increments]
}

if {[catch {
  lassign [frame_figures energy $trunk_net_power] figures increments
  lassign [frame_figures leakage_energy 0.0] leakage_figures
  lassign [frame_figures tree_energy $trunk_net_power] tree_figures
  set full [dict get $figures workload]
  set idle_ratio [expr {[dict get $figures idle] / $full}]
  set partial_ratio [expr {[dict get $figures partial] / $full}]
} message]} {
  fail "the figures cannot be computed: $message"
}

# whole-frame breakdown, which must add up to the totals both ways
set breakdown_keys {}
foreach key [dict keys [dict get $measured idle.idle]] {
  if {[regexp {^(dynamic|leakage|unit|sram)/} $key]} {
    lappend breakdown_keys $key
  }
}
set breakdown_figures {}
if {[catch {
  foreach key $breakdown_keys {
    set added [expr {$key in {dynamic/ungated unit/top.clock} ? $trunk_net_power : 0.0}]
    dict set breakdown_figures $key [lindex [frame_figures $key $added] 0]
  }
} message]} {
  fail "the breakdown cannot be computed: $message"
}
dict for {workload total} $figures {
  set by_part 0.0
  set by_unit 0.0
  foreach key $breakdown_keys {
    set value [dict get $breakdown_figures $key $workload]
    if {[string match unit/* $key]} {
      set by_unit [expr {$by_unit + $value}]
    } elseif {![string match sram/* $key]} {
      set by_part [expr {$by_part + $value}]
    }
  }
  if {abs($by_part - $total) > 5e-3 * $total || abs($by_unit - $total) > 5e-3 * $total} {
    fail "$workload: the parts add up to [uw $by_part] uW and the units to [uw $by_unit] uW, not [uw $total] uW"
  }
}

set idle [dict get $measured idle.idle]
foreach {part values} [list total $figures leakage $leakage_figures "clock tree" $tree_figures] {
  dict for {workload value} $values {
    if {![string is double -strict $value] || $value != $value || $value <= 0.0 || $value > 1.0} {
      fail "the $part figure of $workload is $value W"
    }
  }
}

# report

set source $::env(POWER_SOURCE)
if {[string first [pwd]/ $source] == 0} {
  set source [string range $source [string length [pwd]/] end]
}
set design_file [expr {$database eq "" ? $netlist : $database}]
set digest [string range [lindex [exec sha256sum $design_file] 0] 0 11]
set written [clock format [file mtime $design_file] -format {%Y-%m-%d %H:%M} -gmt 1]
set lines {}
lappend lines "Standard-cell power at TT, 0.70 V, 25 C"
lappend lines ""
if {$database eq ""} {
  lappend lines "Netlist $source (stage $stage, sha256 $digest), written $written UTC."
} else {
  lappend lines "Database $source (stage $stage, sha256 $digest), written $written UTC."
  lappend lines "Simulated netlist written from the database, without cells that have no signal pin (taps, fillers, decaps)."
}
lappend lines "Parasitics: $parasitics."
lappend lines "Clocks: $clocking."
lappend lines "Core period: $configured_period ns, from the configuration, as every window's bench clock ran."
lappend lines "Checkout $commit$changed, run [clock format [clock seconds] -format {%Y-%m-%d %H:%M} -gmt 1] UTC."
lappend lines "Activity from gate-level simulation of the bench runs idle, partial and workload."
if {$database eq ""} {
  lappend lines "Estimates: synthesized netlist without layout or parasitics, SRAM macros left out (typical-only view)."
} else {
  lappend lines "Estimates: SRAM macros left out (typical-only view)."
}
lappend lines ""
set idle_result [expr {$idle_ratio <= $idle_limit ? "PASS" : "FAIL"}]
set partial_result [expr {$partial_ratio <= $partial_limit ? "PASS" : "FAIL"}]
set rows [list \
  [list Idle idle [format %.1f%% [expr {100 * $idle_ratio}]] [format %.0f%% [expr {100 * $idle_limit}]] $idle_result] \
  [list "Partial load" partial [format %.1f%% [expr {100 * $partial_ratio}]] [format %.0f%% [expr {100 * $partial_limit}]] $partial_result] \
  [list "Full load" workload 100.0% "" ""]]
lappend lines [format "%-14s %10s %8s %8s  %-6s %12s %15s %10s" Figure "Power uW" Ratio Limit Result \
  "Leakage uW" "Clock tree uW" "Tree share"]
foreach row $rows {
  lassign $row label workload ratio limit result
  set power [dict get $figures $workload]
  set tree [dict get $tree_figures $workload]
  lappend lines [format "%-14s %10s %8s %8s  %-6s %12s %15s %9.1f%%" $label [uw $power] $ratio $limit $result \
    [uw [dict get $leakage_figures $workload]] [uw $tree] [expr {100.0 * $tree / $power}]]
}
lappend lines "The clock tree is every buffer and clock gate from the clock ports to the\
 flops and macros, with the nets that they drive, and the ports' own nets.\
 Its leakage is in the leakage column."
lappend lines ""
lappend lines "Idle, by part (uW)"
lappend lines [format "  %-52s %8s" "leakage" [uw [dict get $idle leakage_w]]]
dict for {suffix value} $leakage_vt {
  lappend lines [format "    %-50s %8s" "[dict get {R RVT L LVT SL SLVT} $suffix], [dict get $leakage_count $suffix] cells" [uw $value]]
}
set core_flops [llength [dict get $flops_by_clock core_clk]]
set ring_flops [llength [dict get $flops_by_clock ring_clk]]
set core_gates [llength [dict get $gates_by_clock core_clk]]
set ring_gates [llength [dict get $gates_by_clock ring_clk]]
lappend lines [format "  %-52s %8s" "free-running flops on core_clk, $core_flops" [uw [dict get $idle core_flops_w]]]
lappend lines [format "  %-52s %8s" "free-running flops on ring_clk, $ring_flops" [uw [dict get $idle ring_flops_w]]]
lappend lines [format "  %-52s %8s" "clock gates on the ungated clocks, $core_gates and $ring_gates" [uw [dict get $idle gates_w]]]
lappend lines [format "  %-52s %8s" "buffers on the ungated clocks, [llength $trunk_cells]" [uw [dict get $idle buffers_w]]]
lappend lines [format "  %-52s %8s" "buffers and gates below the first gate, [llength $branch_cells]" [uw [dict get $idle branch_w]]]
foreach clock {core_clk ring_clk} {
  set pins [dict get $trunk_cap $clock]
  set wire [dict get $port_wire_cap $clock]
  if {$database eq ""} {
    set label "ungated $clock net, [format %.0f $pins] fF of pins"
  } else {
    set label "$clock port net, [format %.0f $pins] fF of pins, [format %.0f $wire] fF of wire"
  }
  lappend lines [format "  %-52s %8s" $label [uw [net_power [expr {$pins + $wire}] $clock]]]
}
set rest [expr {[dict get $figures idle] - [dict get $idle leakage_w] - [dict get $idle core_flops_w] \
  - [dict get $idle ring_flops_w] - [dict get $idle gates_w] - [dict get $idle buffers_w] \
  - [dict get $idle branch_w] - $trunk_net_power}]
lappend lines [format "  %-52s %8s" "everything else" [uw $rest]]
lappend lines "Free-running flops: $core_flops on core_clk and $ring_flops on ring_clk, of $flop_count flops\
 ([format %.1f [expr {100.0 * ($flop_count - $core_flops - $ring_flops) / $flop_count}]]% behind clock gates)."
if {[llength $open_gates] == 0} {
  lappend lines "No gated clock toggles in the idle window."
} else {
  lappend lines "Gated clocks that toggle in the idle window (toggles per ns):"
  foreach gate $open_gates {
    lappend lines [format "  %-50s %.3f" {*}$gate]
  }
}
lappend lines ""
lappend lines "Windows (energy in pJ, increment above idle per row or block row)"
lappend lines [format "  %-20s %9s %5s %8s %11s %11s" Window Cycles Rows Vectors Energy Increment]
dict for {name values} $measured {
  lassign [split $name .] workload unit
  set increment [expr {[dict exists $increments $workload $unit] ? [format %.1f [dict get $increments $workload $unit]] : "-"}]
  lappend lines [format "  %-20s %9d %5d %8d %11.1f %11s" $name [dict get $values cycles] [dict get $values rows] \
    [dict get $values vectors_in] [dict get $values energy] $increment]
}
lappend lines ""
lappend lines "Free-running flops by register"
set groups {}
foreach flop $free_flops {
  set name [get_full_name $flop]
  regsub {\[\d+\]} $name {[*]} name
  regsub {\$_.*$} $name {} name
  dict incr groups $name
}
foreach name [lsort [dict keys $groups]] {
  lappend lines "  $name ([dict get $groups $name])"
}
lappend lines ""
lappend lines "Idle ratio: $idle_result, partial-load ratio: $partial_result"

file mkdir [file dirname $report_path]
set channel [open $report_path w]
puts $channel [join $lines \n]
close $channel

# results for the power document, one item a line, powers in W and
# energies in pJ
set results {}
lappend results "source $source"
lappend results "sha256 [lindex [exec sha256sum $design_file] 0]"
lappend results "stage $stage"
lappend results "parasitics $parasitics"
lappend results "clocks $clocking"
lappend results "period $configured_period"
lappend results "checkout $commit$changed"
lappend results "flops $flop_count $core_flops $ring_flops"
lappend results "limit idle $idle_limit $idle_result [format %.6f $idle_ratio]"
lappend results "limit partial $partial_limit $partial_result [format %.6f $partial_ratio]"
lappend results "ports [format %.6e $trunk_net_power]"
lappend results "bare $bare $loaded"
dict for {workload value} $figures {
  lappend results "figure $workload total [format %.6e $value]"
  foreach key $breakdown_keys {
    lappend results "figure $workload $key [format %.6e [dict get $breakdown_figures $key $workload]]"
  }
}
foreach name $sram_names {
  lappend results "sram $name [dict get $sram_masters $name]"
}
dict for {name values} $measured {
  lappend results "window $name [dict get $values frame] [dict get $values cycles] [dict get $values rows]\
 [dict get $values vectors_in] [format %.3f [dict get $values length]] [format %.6e [dict get $values energy]]"
  foreach key $breakdown_keys {
    lappend results "energy $name $key [format %.6e [dict get $values $key]]"
  }
}
dict for {workload settings} $workloads {
  lappend results "frame $workload [dict get $settings frame_ns] [dict get $settings count]"
  dict for {unit value} [dict get $increments $workload] {
    lappend results "increment $workload $unit [format %.6e $value]"
  }
}
set results_path [file join [file dirname $report_path] [file rootname [file tail $report_path]].results]
set channel [open $results_path w]
puts $channel [join $results \n]
close $channel
puts [join $lines \n]
if {$idle_result ne "PASS" || $partial_result ne "PASS"} {
  exit 1
}
