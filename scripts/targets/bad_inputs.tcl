set case $::env(BAD_CASE)
set platform $::env(FLOW_HOME)/platforms/asap7
read_db $::env(BAD_SOURCE)
set db [ord::get_db]
set block [ord::get_db_block]

proc standard_cells {} {
  global block
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

switch $case {
  slvt {
    # three cells in ten become SLVT
    read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    set index 0
    foreach inst [standard_cells] {
      if {[incr index] % 10 < 3} {
        regsub {_ASAP7_75t_[RL]$} [[$inst getMaster] getName] _ASAP7_75t_SL name
        set master [$db findMaster $name]
        if {$master ne "NULL"} {
          $inst swapMaster $master
        }
      }
    }
  }
  ungated {
    # one flop in ten moves onto the core_clk port net
    set port_net [[$block findBTerm core_clk] getNet]
    set index 0
    foreach inst [standard_cells] {
      if {[regexp {^(DFF|SDF|ASYNC_DFF)} [[$inst getMaster] getName]] && [incr index] % 10 == 0} {
        set clock [$inst findITerm CLK]
        $clock disconnect
        $clock connect $port_net
      }
    }
  }
  square {
    set die [$block getDieArea]
    set square [odb::Rect]
    $square init [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + [$die dx]}]
    $block setDieArea $square
  }
  sparse {
    # die and core 5% larger each way, so the outline is 10% too large
    foreach {getter setter} {getDieArea setDieArea getCoreArea setCoreArea} {
      set box [$block $getter]
      set larger [odb::Rect]
      $larger init [$box xMin] [$box yMin] [expr {[$box xMin] + round([$box dx] * 1.05)}] \
        [expr {[$box yMin] + round([$box dy] * 1.05)}]
      $block $setter $larger
    }
  }
  crowded {
    # four more profile SRAMs, left unplaced
    set master [$db findMaster fakeram_256x128]
    for {set index 0} {$index < 4} {incr index} {
      odb::dbInst_create $block $master extra_profile_$index
    }
  }
  slow_clock {
    # 24 buffers ahead of one register's clock pin
    set master [$db findMaster BUFx2_ASAP7_75t_R]
    set target ""
    foreach inst [standard_cells] {
      if {[string match SDFH* [[$inst getMaster] getName]] && [string match u_sad_search/* [$inst getName]]} {
        set target $inst
        break
      }
    }
    set clock [$target findITerm CLK]
    set net [$clock getNet]
    $clock disconnect
    lassign [$target getLocation] x y
    for {set index 0} {$index < 24} {incr index} {
      set buffer [odb::dbInst_create $block $master slow_clock_$index]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block slow_clock_$index]
      [$buffer findITerm Y] connect $net
    }
    $clock connect $net
    puts "slow clock at [$target getName]"
  }
  default {
    error "no bad input named $case"
  }
}
write_db $::env(BAD_OUTPUT)
