# make eco2-cap-round-probe, step 2: a probe start, the stage's start with
# the stub of step 1 added to the wire of a held signal net (the host), so
# that it is held, capped and extracted as that net's. The stub must be
# clean in the start. The host's name is written to PROBE_DIR/host.txt.
source [file dirname [info script]]/route_check.tcl
source [file dirname [info script]]/cap_probe_stub.tcl
read_db $::env(ECO_START)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set channel [open $::env(PROBE_DIR)/stub.txt]
lassign [string trim [read $channel]] layer x1 y1 x2 y2
close $channel

# the host: the first routed signal net that the stage does not route again
set routed {eco2_fold_enabled frame_enabled u_band_finder/_1552_ u_band_finder/_0405_ u_band_finder/_0627_}
set host {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"
      && [$net getName] ni $routed} {
    set host $net
    break
  }
}
if {$host eq {}} {
  error "no routed signal net to hold the stub"
}
set stub [add_stub probe_stub [list $layer $x1 $y1 $x2 $y2]]
[$host getWire] append [$stub getWire]
odb::dbNet_destroy $stub

set markers [window_markers [list [expr {$x1 - 500}] [expr {$y1 - 500}] [expr {$x2 + 500}] [expr {$y2 + 500}]] \
  $::env(PROBE_DIR)/start.rpt]
if {$markers ne {}} {
  error "the stub is not clean in the start: $markers"
}
file mkdir $::env(PROBE_DIR)/start
write_db $::env(PROBE_DIR)/start/band_detector.odb
write_def $::env(PROBE_DIR)/start/band_detector.def
set channel [open $::env(PROBE_DIR)/host.txt w]
puts $channel [$host getName]
close $channel
puts "probe start written with a stub of [$host getName] at $layer $x1 $y1 $x2 $y2"
