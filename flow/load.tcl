set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD_DIR)
set project [file normalize [file dirname [info script]]/..]
source $platform/liberty_suppressions.tcl

# timing views at the slow corner
foreach vt {RVT LVT} {
  foreach group {AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz
                 OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz
                 SEQ_${vt}_SS_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[subst $group]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# design, from the netlist or from the previous stage's database
if {[file extension $stage_input] eq ".odb"} {
  read_db $stage_input
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/fakeram_256x64.lef
  read_lef $platform/lef/fakeram_256x128.lef
  read_verilog $stage_input
  link_design band_detector
}
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# logic stays RVT, the flops and clock gates already placed are LVT, and
# repair takes LVT too where REPAIR_LVT is 1
if {!$::env(REPAIR_LVT)} {
  set_dont_use [get_lib_cells */*_ASAP7_75t_L]
}
foreach pattern $::env(DONT_USE_CELLS) {
  set_dont_use [get_lib_cells */$pattern]
}

# the clock port at the root of a register's clock net, through gates and buffers
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}
