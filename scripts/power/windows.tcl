# windows of the bench runs
# Rows and block rows follow the scenes of the workload and partial runs:
# four bands of text at rows 12 + 129k (127 rows, found as 128) in 528-row
# frames, and one band at row 4 (63 rows, found as 64) in 72-row frames.
# Workload frame 4 is the first whose measurement follows two frames of 4K
# lines, and partial frame 3 is the one at 4K60 line pacing. The bench's
# status reads on the ring start at the end of workload row 7 and partial row
# 3, and no window may hold them. Block row 11 of the workload field and block
# row 1 of the partial field each lie inside one row period.
set windows {
  idle.idle {
    kind idle unit idle
    args {+power_quiet=5000 +power_cycles=50000}
  }
  workload.row0 {
    kind rows unit row0
    args {+power_frame=4 +power_first_row=0 +power_last_row=0}
  }
  workload.plain {
    kind rows unit plain
    args {+power_frame=4 +power_first_row=1 +power_last_row=6}
  }
  workload.band {
    kind rows unit band
    args {+power_frame=4 +power_first_row=141 +power_last_row=267}
  }
  workload.last {
    kind rows unit last
    args {+power_frame=4 +power_first_row=268 +power_last_row=268}
  }
  workload.after {
    kind rows unit after
    args {+power_frame=4 +power_first_row=269 +power_last_row=269}
  }
  workload.vectors {
    kind vectors unit vectors
    args {+power_field=4 +power_block_row=11 +power_tail=8}
  }
  workload.reference {
    kind span unit reference
    args {+power_frame=4}
  }
  partial.row0 {
    kind rows unit row0
    args {+power_frame=3 +power_first_row=0 +power_last_row=0}
  }
  partial.plain {
    kind rows unit plain
    args {+power_frame=3 +power_first_row=1 +power_last_row=2}
  }
  partial.band {
    kind rows unit band
    args {+power_frame=3 +power_first_row=5 +power_last_row=66}
  }
  partial.last {
    kind rows unit last
    args {+power_frame=3 +power_first_row=67 +power_last_row=67}
  }
  partial.after {
    kind rows unit after
    args {+power_frame=3 +power_first_row=68 +power_last_row=68}
  }
  partial.vectors {
    kind vectors unit vectors
    args {+power_field=3 +power_block_row=1 +power_tail=8}
  }
  partial.reference {
    kind span unit reference
    args {+power_frame=3}
  }
}

# window counts in one whole 2,160-row frame, and the frame period in ns,
# which the frame rate alone sets
set workloads {
  workload {
    frame_ns 8333333
    count {row0 1 plain 1643 band 508 last 4 after 4 vectors 135}
  }
  partial {
    frame_ns 16666667
    count {row0 1 plain 2094 band 63 last 1 after 1 vectors 135}
  }
}

set vectors_per_block_row 240
set beats_per_row 1920

# core_clk's period from the design that the runs serve, or from
# POWER_PERIOD_NS where a check is to be given a wrong one
proc configured_period_ns {} {
  if {[info exists ::env(POWER_PERIOD_NS)]} {
    set period $::env(POWER_PERIOD_NS)
  } else {
    package require json
    set channel [open design.json]
    set design [json::json2dict [read $channel]]
    close $channel
    set period [dict get [lindex [dict get $design clocks] 0] period_ns]
  }
  if {![string is double -strict $period] || $period <= 0} {
    error "the configured core period '$period' is not a time in ns"
  }
  return $period
}

# the bench's own core period, from a window's length and its cycles
proc check_period {name result period} {
  set cycles [dict get $result cycles]
  if {$cycles <= 0} {
    error "$name: the window has no cycles"
  }
  set seen [expr {([dict get $result end_ns] - [dict get $result start_ns]) / $cycles}]
  if {abs($seen - $period) > 0.001 * $period} {
    error [format "%s: the bench's core_clk period is %.4f ns, the configuration gives %.4f ns" $name $seen $period]
  }
}

proc window_result {log} {
  set result {}
  set channel [open $log]
  set text [read $channel]
  close $channel
  if {![regexp -line {^POWER WINDOW kind=.*$} $text line] || ![regexp -line {^POWER WINDOW DONE$} $text]} {
    error "$log: no finished window"
  }
  foreach pair [lrange [split $line] 2 end] {
    lassign [split $pair =] key value
    dict set result $key $value
  }
  return $result
}

# a span of the same length at the same offset into the next row, which is
# of the same kind and free of vectors at that point
proc reference_args {name log_dir} {
  set vectors [string map {.reference .vectors} $name]
  set result [window_result $log_dir/$vectors.log]
  if {[dict get $result offset] < 0} {
    error "$vectors: the block row starts before any row of its frame"
  }
  return [list +power_first_row=[expr {[dict get $result row] + 1}] \
    +power_offset=[dict get $result offset] +power_cycles=[dict get $result cycles]]
}

proc keep_scope {stack} {
  if {[llength $stack] == 0} {
    return 1
  }
  if {[lindex $stack 0] ne "band_detector_tb"} {
    return 0
  }
  return [expr {[llength $stack] == 1 || [lindex $stack 1] eq "dut"}]
}

proc timescale_ps {path} {
  set channel [open $path]
  set head [read $channel 2000]
  close $channel
  if {![regexp {\(TIMESCALE\s+(\d+)\s*(fs|ps|ns)\)} $head -> number unit]} {
    error "$path: no TIMESCALE"
  }
  return [expr {$number * [dict get {fs 0.001 ps 1.0 ns 1000.0} $unit]}]
}

# Verilator writes the packages as further top instances, which read_saif
# refuses, so only band_detector_tb/dut is kept. Its toggle counts and T1
# start at $dumpvars, while DURATION and T0 run from time 0, so both are set
# back to the window's length. Activity and duty are then the window's own.
# The dump also counts one toggle on every net that is high at its start,
# which is removed where the net stays high. A SAIF name cannot hold the
# divider, even escaped, so every slash of a flat layout name becomes a dot,
# and power.tcl renames the database's instances the same way.
proc dut_saif {source target length} {
  set input [open $source]
  set output [open $target w]
  set stack {}
  set nets 0
  while {[gets $input line] >= 0} {
    set text [string trim $line]
    if {[regexp {^\(INSTANCE\s+(\S+)} $text -> instance]} {
      lappend stack $instance
    } elseif {$text eq "(NET"} {
      lappend stack NET
    }
    if {[keep_scope $stack]} {
      if {[string match "(INSTANCE *" $text]} {
        set line [string map {/ .} $line]
      } elseif {[string match "(DURATION *" $text]} {
        set line "(DURATION $length)"
      } elseif {[scan $line {%[ ](%s (T0 %d) (T1 %d) (TZ %d) (TX %d) (TB %d) (TC %d))} indent net low high floating unknown both count] == 8} {
        set low [expr {$length - $high - $floating - $unknown}]
        if {$low < 0} {
          error "$source: $net is high for longer than the window"
        }
        # a net that is high when the dump starts counts one toggle
        if {$low == 0 && $count == 1} {
          set count 0
        }
        set net [string map {/ .} $net]
        set line "${indent}($net (T0 $low) (T1 $high) (TZ $floating) (TX $unknown) (TB $both) (TC $count))"
        incr nets
      }
      puts $output $line
    }
    if {$text eq ")"} {
      set stack [lrange $stack 0 end-1]
    }
  }
  close $input
  close $output
  if {$nets == 0} {
    error "$source: no nets under band_detector_tb/dut"
  }
}

# extra plusargs come first, so they win over the table's
proc simulate {name program log_dir timeout args} {
  global windows
  if {![dict exists $windows $name]} {
    error "unknown window $name"
  }
  set run [lindex [split $name .] 0]
  set window_args [dict get $windows $name args]
  if {[dict get $windows $name kind] eq "span"} {
    lappend window_args {*}[reference_args $name $log_dir]
  }
  set log $log_dir/$name.log
  set raw $log_dir/$name.raw.saif
  file delete -force $log $raw $log_dir/$name.saif
  set period [configured_period_ns]
  set command [list timeout $timeout $program +test=$run +period_ns=$period +verilator+rand+reset+2 \
    +power_window=[dict get $windows $name kind] {*}$args {*}$window_args +power_saif=$raw]
  set status [catch {exec {*}$command >$log 2>@1}]
  set channel [open $log]
  set text [read $channel]
  close $channel
  if {[regexp -line {^.*(BENCH FAIL|%Error|POWER WINDOW FAIL).*$} $text line]} {
    error "$name: $line"
  }
  if {$status} {
    error "$name: the simulation stopped with an error or timed out, see $log"
  }
  set result [window_result $log]
  check_period $name $result $period
  if {![file exists $raw]} {
    error "$name: the simulation wrote no SAIF"
  }
  set timescale [timescale_ps $raw]
  set length [expr {round(([dict get $result end_ns] - [dict get $result start_ns]) * 1000.0 / $timescale)}]
  dut_saif $raw $log_dir/$name.saif $length
  file delete $raw
}

if {[info exists argv0] && [file tail $argv0] eq "windows.tcl"} {
  set command [lindex $argv 0]
  if {[catch {
    switch -- $command {
      names {
        puts [dict keys $windows]
      }
      simulate {
        simulate {*}[lrange $argv 1 end]
      }
      default {
        error "usage: windows.tcl names | simulate NAME PROGRAM LOG_DIR TIMEOUT ?PLUSARGS?"
      }
    }
  } message]} {
    puts stderr "windows.tcl: $message"
    exit 1
  }
}
