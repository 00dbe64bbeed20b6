set output $::env(POWER_NETLIST)
read_db $::env(POWER_DB)
set block [ord::get_db_block]

# Taps, fillers and decaps have no signal pin and no model, so they stay out
# of the simulation netlist.
set physical {}
set used {}
foreach inst [$block getInsts] {
  dict set used [[$inst getMaster] getName] 1
}
foreach name [dict keys $used] {
  set signals 0
  foreach term [[[ord::get_db] findMaster $name] getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    lappend physical $name
  }
}

# Verilog gives nets and instances one name space, so a net that shares its
# name with an instance (a clock buffer named after the net it drives) is
# renamed.
set instances {}
foreach inst [$block getInsts] {
  dict set instances [$inst getName] 1
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $instances $name]} {
    set suffix 0
    while {[$block findNet ${name}_net$suffix] ne "NULL"} {
      incr suffix
    }
    $net rename ${name}_net$suffix
  }
}

write_verilog -remove_cells $physical $output
puts "netlist.tcl: [$block getName] written to $output without [join [lsort $physical] {, }]"
