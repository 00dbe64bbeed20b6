lassign $argv input output synchronizer

# tie the reset pins of one reset synchronizer high, so that its domain is
# never reset
set source [open $input]
set target [open $output w]
set inside 0
set tied 0
while {[gets $source line] >= 0} {
  if {[regexp {^\s*DFFASRHQN\w*\s+(\S+)} $line -> name]} {
    set inside [string match "*${synchronizer}.stage*" $name]
  }
  if {$inside && [regsub {\.RESETN\([^)]*\)} $line {.RESETN(1'b1)} line]} {
    incr tied
  }
  if {[string match "*);*" $line]} {
    set inside 0
  }
  puts $target $line
}
close $source
close $target

if {$tied != 2} {
  puts stderr "no_reset.tcl: $tied reset pins of $synchronizer tied, expected 2"
  exit 1
}
puts "no_reset.tcl: both stages of $synchronizer tied out of reset in $output"
