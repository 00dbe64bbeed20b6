# ring inputs at an ideal driver
# The constraints' BUFx4 on a ring input adds its own delay to every hold
# path from the port, and the chip's driver may add none. Every register
# input that a ring input reaches with less hold than that delay and 10 ps
# more gets HB4xp67 cells ahead of it. The delay is read on each port's
# worst path, as the port's arrival less the external delay's. A cell is
# counted at 35 ps at FF, and the ring clock's 10 ns period leaves setup
# untouched.
set ring_short {}
set ring_delays {}
foreach port [get_ports ring_in_*] {
  set name [get_full_name $port]
  tee -quiet -variable text [list report_checks -path_delay min -from $port -format full -digits 3]
  if {![regexp -line {^\s*\S+\s+(-?[0-9.]+)\s+\S\s+input external delay$} $text -> external]
      || ![regexp -line "^\\s*\\S+\\s+(-?\[0-9.\]+)\\s+\\S\\s+[string map {[ {\[} ] {\]}} $name] \\(in\\)$" $text -> arrival]} {
    error "no hold path with an external delay from $name"
  }
  set delay [expr {$arrival - $external}]
  lappend ring_delays $delay
  foreach path [find_timing_paths -path_delay min -from $port -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max [expr {$delay + 10.0}]] {
    set pin [get_full_name [get_property $path endpoint]]
    set need [expr {$delay + 10.0 - [get_property $path slack]}]
    if {![dict exists $ring_short $pin] || [dict get $ring_short $pin] < $need} {
      dict set ring_short $pin $need
    }
  }
}
puts [format "ring inputs: %d ports, up to %.1f ps from the driving cell, %d register inputs short" \
  [llength $ring_delays] [tcl::mathfunc::max {*}$ring_delays] [dict size $ring_short]]

set ring_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
set ring_cells 0
dict for {pin need} $ring_short {
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  lassign [$iterm getAvgXY] found x y
  set from [$iterm getNet]
  for {set i 0} {$i < int(ceil($need / 35.0))} {incr i} {
    incr ring_cells
    set cell [odb::dbInst_create $block $ring_master ring_ideal_hold_$ring_cells]
    set to [odb::dbNet_create $block ring_ideal_hold_net_$ring_cells]
    [$cell findITerm A] connect $from
    [$cell findITerm Y] connect $to
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set from $to
  }
  $iterm disconnect
  $iterm connect $from
}
puts "ring inputs: $ring_cells cells added"
