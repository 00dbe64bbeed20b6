# The stage's routing check in a session of its own. In the session that
# routed, the router's check still takes the held nets for the special nets
# that they were while it routed, and finds no corner spacing to them (a
# hand run on the probe start of make eco2-route-check-corner). This session
# reads the round's database, checks the window and writes the markers as
# one Tcl list.
source [file dirname [info script]]/route_check.tcl
read_db $::env(CHECK_DB)
set markers [window_markers $::env(CHECK_BOX) $::env(CHECK_REPORT)]
set channel [open $::env(CHECK_MARKERS).new w]
puts $channel [list $markers]
close $channel
file rename -force $::env(CHECK_MARKERS).new $::env(CHECK_MARKERS)
