set output [lindex $argv 0]
set sources [lrange $argv 1 end]
set stdcell_dir $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

set used {}
foreach path $sources {
  foreach {match type} [regexp -all -inline -line {^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s} [read_text $path]] {
    dict set used $type 1
  }
}
if {[dict size $used] == 0} {
  puts stderr "cells.tcl: no ASAP7 cells found in $sources"
  exit 1
}

set models {}
set primitives {}
foreach path [concat [glob $stdcell_dir/asap7sc7p5t_*_RVT_TT_*.v] $stdcell_dir/empty.v] {
  set text [read_text $path]
  foreach block [regexp -all -inline {\nprimitive.*?\nendprimitive} $text] {
    regexp {primitive\s+(\w+)} $block -> name
    dict set primitives $name $block
  }
  foreach block [regexp -all -inline {\nmodule.*?\nendmodule} $text] {
    regexp {module\s+(\w+)} $block -> name
    dict set models $name $block
  }
}

set channel [open $output w]
puts $channel "`timescale 1ns/1ps"
dict for {name block} $primitives {
  puts $channel $block
}
set missing {}
set flops 0
dict for {type _} $used {
  regexp {^(.*_ASAP7_75t_)(\w+)$} $type -> base vt
  if {![dict exists $models ${base}R]} {
    lappend missing $type
    continue
  }
  set block [dict get $models ${base}R]
  regsub "module\\s+${base}R\\M" $block "module $type" block

  # Icarus leaves the delayed copies of a timing check undriven once the
  # specify block is gone, so each is tied to its pin
  regsub {\n\s*specify.*?endspecify} $block "" block
  regexp {module\s+\w+\s*\(([^)]*)\)} $block -> ports
  set ties {}
  foreach port [split [string map {" " "" "\t" ""} $ports] ,] {
    if {[regexp "wire\[^;\]*\\mdelayed_$port\\M" $block]} {
      append ties "\n\tassign delayed_$port = $port;"
    }
  }
  regsub {(\n\s*// Function)} $block "$ties\\1" block

  # A flop output moves 10 ps after its clock, so that a flop behind more
  # buffers of a zero-delay clock tree still takes the old value.
  if {[regexp {altos_dff} $block]} {
    if {[regsub {buf \((QN?), (int_fwire_IQN?)\);} $block {buf #0.010 (\1, \2);} block] != 1} {
      lappend missing "$type (no output buffer)"
      continue
    }
    incr flops
  }
  puts $channel $block
}
close $channel

if {[llength $missing] > 0} {
  puts stderr "cells.tcl: no model for [join $missing {, }]"
  exit 1
}
puts "cells.tcl: [dict size $used] cell types, $flops of them flops, written to $output"
