read_db $::env(POWER_DB)
set block [ord::get_db_block]

set gate [$block findInst $::env(POWER_GATE)]
if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
  error "no clock gate $::env(POWER_GATE)"
}
set enable [$gate findITerm ENA]
$enable disconnect

# tie cell on the gate's own site
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_R] open_gate_tie]
lassign [$gate getLocation] x y
$tie setLocation $x $y
$tie setPlacementStatus PLACED
set net [odb::dbNet_create $block open_gate_enable]
[$tie findITerm H] connect $net
$enable connect $net

write_db $::env(POWER_OUTPUT)
puts "open_gate.tcl: [$gate getName] enabled by [$tie getName] in $::env(POWER_OUTPUT)"
