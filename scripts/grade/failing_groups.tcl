set project [file normalize [file join [file dirname [info script]] .. ..]]
set platform $::env(FLOW_HOME)/platforms/asap7

# slow corner views
source $platform/liberty_suppressions.tcl
foreach vt {RVT LVT} {
  foreach name [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                  OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                  SEQ_${vt}_SS_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

read_db $::env(GROUPS_DB)
read_spef $::env(GROUPS_SPEF)

# group patterns
# Names are matched without the escapes that the database keeps on brackets.
set memories {fakeram_256x64 fakeram_256x128}
set search_patterns {
  {^u_sad_search/lanes\[}
  {^u_sad_search/groups\[}
  {^u_sad_search/tree\[}
  {^u_sad_search/root_}
  {^u_sad_search/minimum_index\[}
}
set root_gate_pattern u_clock_control/*
set root_gate_cell ICG*
set root_gate_enable ENA

proc search_pattern {name} {
  global search_patterns
  foreach pattern $search_patterns {
    if {[regexp $pattern $name]} {
      return $pattern
    }
  }
  return ""
}

# timing views and names
# Every timed cell must have a view, because a cell without one loses its
# arcs and no warning is given.
set missing {}
set viewed {}
set found [dict create $memories {} $root_gate_pattern {}]
foreach pattern $search_patterns {
  dict set found $pattern {}
}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set cell [$master getName]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(FILLER|TAPCELL|DECAP)} $cell]} {
    continue
  }
  if {![dict exists $viewed $cell]} {
    dict set viewed $cell [llength [get_lib_cells -quiet */$cell]]
  }
  if {![dict get $viewed $cell]} {
    dict set missing $cell 1
  }
  set name [string map {\\ {}} [$inst getName]]
  if {$cell in $memories} {
    dict lappend found $memories $name
  }
  set pattern [search_pattern $name]
  if {$pattern ne ""} {
    dict lappend found $pattern $name
  }
  if {[string match $root_gate_pattern $name] && [string match $root_gate_cell $cell]} {
    dict lappend found $root_gate_pattern $name
  }
}
if {[dict size $missing]} {
  error "no slow-corner view for [join [dict keys $missing] {, }]"
}
dict for {pattern names} $found {
  if {![llength $names]} {
    error "no instance matches $pattern"
  }
  puts "$pattern: [llength $names] instances, such as [join [lrange [lsort -dictionary $names] 0 2] {, }]"
}

# functional mode
# core_clk and ring_clk have no common period at 909 ps (STA-1010). The
# warning is suppressed because every path between them is bounded by
# set_max_delay.
suppress_message STA 1010
set ::clock_tree_built 1
source $project/constraints/func.sdc

set expected_period 909
if {[info exists ::env(GROUPS_PERIOD_PS)]} {
  set expected_period $::env(GROUPS_PERIOD_PS)
}
set period [get_property [get_clocks core_clk] period]
if {abs($period - $expected_period) > 0.001} {
  error "core_clk has a period of [format %g $period] ps, expected $expected_period ps"
}

# failing endpoints
set path_ends [find_timing_paths -path_delay max -group_path_count [sta::endpoint_count] \
                 -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0 -sort_by_slack]

# grouping
# The first match wins. A path that starts or ends at a port is a port path,
# and one that starts at a fakeram macro is an SRAM read. The SAD group ends
# in a lane, a lane group's broadcast register or the minimum tree with its
# root, while the rest of u_sad_search (feed, divider, profile writes) counts
# as other. A root-gate enable ends at ENA of an ICG in u_clock_control. Any
# other path that ends at a setup check (register, latch, clock gate or macro)
# is other, and an endpoint that fits none of these stops the run.
proc endpoint_group {path_end} {
  global memories root_gate_pattern root_gate_cell root_gate_enable
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  if {[$end is_top_level_port] || [$start is_top_level_port]} {
    return ports
  }
  if {[get_property [$start instance] ref_name] in $memories} {
    return sram
  }
  set end_name [get_full_name [$end instance]]
  if {[search_pattern $end_name] ne ""} {
    return search
  }
  if {[string match $root_gate_pattern $end_name]
      && [string match $root_gate_cell [get_property [$end instance] ref_name]]
      && [$end port_name] eq $root_gate_enable} {
    return root_gates
  }
  if {[$path_end check_role] eq "setup"} {
    return other
  }
  return ""
}

set titles {
  ports "ports"
  sram "SRAM reads"
  search "SAD lanes and minimum tree"
  root_gates "root-gate enables"
  other "other register paths"
}

# endpoints in slack order
# Path ends are freed by the next timing search, so slack and pins are copied
# out before any report.
set failing {}
set unplaced {}
set seen {}
foreach path_end $path_ends {
  set slack [get_property $path_end slack]
  if {$slack >= 0} {
    break
  }
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set end_name [get_full_name $end]
  if {[dict exists $seen $end_name]} {
    continue
  }
  dict set seen $end_name 1
  set group [endpoint_group $path_end]
  if {$group eq ""} {
    lappend unplaced $end_name
  } else {
    lappend failing [list $slack $group $start $end]
  }
}

# totals against the timer's own
set count [dict size $seen]
set worst [worst_slack -max]
set total [total_negative_slack -max]
set violations [sta::endpoint_violation_count max]
if {$count != $violations} {
  error "$count failing endpoints collected, the timer counts $violations"
}

# group figures
set summary {}
dict for {group title} $titles {
  dict set summary $group [list 0 - 0.0]
}
foreach row $failing {
  lassign $row slack group
  lassign [dict get $summary $group] ends group_worst group_total
  if {$group_worst eq "-"} {
    set group_worst $slack
  }
  dict set summary $group [list [incr ends] $group_worst [expr {$group_total + $slack}]]
}
set grouped_total 0.0
dict for {group figures} $summary {
  set grouped_total [expr {$grouped_total + [lindex $figures 2]}]
}

# report
set report $::env(GROUPS_REPORT)
file mkdir [file dirname $report]
set channel [open $report w]
puts $channel "Setup at SS in func, core_clk at [format %g $period] ps"
puts $channel "database [file normalize $::env(GROUPS_DB)]"
puts $channel "parasitics [file normalize $::env(GROUPS_SPEF)]"
puts $channel ""
puts $channel "failing endpoints $count"
puts $channel [format "WNS %.2f ps" $worst]
puts $channel [format "TNS %.2f ps" $total]
puts $channel ""
puts $channel [format "%-28s %9s %12s %12s" group endpoints "worst (ps)" "TNS (ps)"]
dict for {group title} $titles {
  lassign [dict get $summary $group] ends group_worst group_total
  if {$group_worst ne "-"} {
    set group_worst [format %.2f $group_worst]
  }
  puts $channel [format "%-28s %9d %12s %12.2f" $title $ends $group_worst $group_total]
}
if {[llength $unplaced]} {
  puts $channel ""
  puts $channel "no group for [join $unplaced {, }]"
}

if {[llength $failing]} {
  puts $channel ""
  puts $channel [format "%9s  %-26s  %s" slack group "startpoint -> endpoint"]
}
foreach row $failing {
  lassign $row slack group start end
  puts $channel [format "%9.2f  %-26s  %s -> %s" $slack [dict get $titles $group] \
                   [get_full_name $start] [get_full_name $end]]
}
close $channel

# worst path of each group
dict for {group title} $titles {
  set index [lsearch -index 1 $failing $group]
  if {$index < 0} {
    continue
  }
  lassign [lindex $failing $index] slack group start end
  set channel [open $report a]
  puts $channel "\n$title: [get_full_name $start] -> [get_full_name $end]"
  close $channel
  report_checks -path_delay max -from $start -to $end -format full_clock_expanded \
    -fields {input_pin slew capacitance fanout} >> $report
}

report_parasitic_annotation >> $report

if {[llength $unplaced]} {
  error "[llength $unplaced] failing endpoints fit no group"
}
if {abs($total - $grouped_total) > 0.01} {
  error "the groups' TNS of $grouped_total ps differs from the timer's $total ps"
}
puts "failing endpoints $count, WNS [format %.2f $worst] ps, TNS [format %.2f $total] ps, report in $report"
