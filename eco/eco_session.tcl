set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD_DIR)

source $platform/liberty_suppressions.tcl
define_corners ss ff
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner ss $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner ff $lib
}
read_db $::env(ECO_START)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M5-M6
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20
set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
file mkdir $build/eco $build/reports
if {![string is integer -strict $::env(ECO_ROUND)] || $::env(ECO_ROUND) < 1} {
  error "ECO_ROUND is '$::env(ECO_ROUND)', not a round number"
}
set report [open $build/reports/$eco_name.rpt [expr {$::env(ECO_ROUND) == 1 ? "w" : "a"}]]

set route_check_run [file dirname [info script]]/route_check_run.tcl

proc pin_of {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "$inst_name/$pin is not connected"
  }
  return $iterm
}

proc expect_net {inst_name pin net_name} {
  set net [[pin_of $inst_name $pin] getNet]
  if {[$net getName] ne $net_name} {
    error "$inst_name/$pin is on [$net getName], $net_name expected"
  }
  return $net
}

