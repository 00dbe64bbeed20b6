# make eco2-cap-round-probe, step 1: on the stage's routed database, find a
# place for a short M3 wire of another net beside a line end of an M3 wire
# of eco2_fold_enabled, where the router's check finds corner spacing to it
# and nothing else. The place is written to PROBE_DIR/stub.txt.
source [file dirname [info script]]/route_check.tcl
source [file dirname [info script]]/cap_probe_stub.tcl
read_db $::env(PROBE_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set target eco2_fold_enabled

set shapes {}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set paths [odb::dbWirePathItr]
$paths begin [[$block findNet $target] getWire]
while {[$paths getNextPath $path]} {
  while {[$paths getNextShape $path_shape]} {
    set shape [$path_shape cget -shape]
    if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M3"} {
      set box [$shape getBox]
      lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
if {$shapes eq {}} {
  error "$target has no M3 wire"
}
# a stub 100 nm long on the next M3 track, its line end 8 nm past the
# wire's line end, so that only their corners face each other
set found {}
foreach shape $shapes {
  lassign $shape x1 y1 x2 y2
  foreach dx {36 -36} {
    foreach box [list [list M3 [expr {$x1 + $dx}] [expr {$y2 + 8}] [expr {$x2 + $dx}] [expr {$y2 + 108}]] \
                      [list M3 [expr {$x1 + $dx}] [expr {$y1 - 108}] [expr {$x2 + $dx}] [expr {$y1 - 8}]]] {
      set net [add_stub probe_stub $box]
      lassign $box layer bx1 by1 bx2 by2
      set markers [window_markers [list [expr {$bx1 - 500}] [expr {$by1 - 500}] [expr {$bx2 + 500}] [expr {$by2 + 500}]] \
        $::env(PROBE_DIR)/find.rpt]
      odb::dbNet_destroy $net
      set corner 0
      set other 0
      foreach marker $markers {
        lassign $marker type layer_name x y nets
        if {$type eq "Corner Spacing" && [lsort $nets] eq [lsort [list probe_stub $target]]} {
          incr corner
        } else {
          incr other
        }
      }
      puts "candidate $box: $corner corner markers with $target, $other others"
      if {$corner > 0 && $other == 0} {
        set found $box
        break
      }
    }
    if {$found ne {}} break
  }
  if {$found ne {}} break
}
if {$found eq {}} {
  error "no place beside an M3 line end of $target gives corner spacing alone"
}
set channel [open $::env(PROBE_DIR)/stub.txt w]
puts $channel $found
close $channel
puts "stub: $found"
