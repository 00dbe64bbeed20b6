package require json

source [file join [file dirname [info script]] windows.tcl]
source [file join [file dirname [info script]] units.tcl]

set results_path $::env(POWER_RESULTS)
set signoff_dir $::env(POWER_SIGNOFF)
set run_name $::env(POWER_RUN)
set output $::env(POWER_DOC)
set record_path [expr {[info exists ::env(POWER_RECORD)] ? $::env(POWER_RECORD) : "runs/signoff.csv"}]
set limits_path [expr {[info exists ::env(POWER_LIMITS_FILE)] ? $::env(POWER_LIMITS_FILE) : "signoff/band_detector.limits.toml"}]
set workload_names {idle partial workload}
set parts {ungated gated sequential combinational}

proc fail {message} {
  puts "POWER DOC FAIL $message"
  exit 1
}

proc read_text {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc number {value what} {
  if {![string is double -strict $value] || $value != $value} {
    fail "$what is '$value', not a number"
  }
  return $value
}

# results of the power run
set figures {}
set srams {}
set windows_seen {}
set energies {}
set frames {}
set increments {}
set line_number 0
foreach line [split [string trimright [read_text $results_path] \n] \n] {
  incr line_number
  set words [split $line]
  set rest [join [lrange $words 1 end]]
  switch -- [lindex $words 0] {
    source - sha256 - stage - parasitics - clocks - checkout - ports {
      dict set run [lindex $words 0] $rest
    }
    period {
      set core_period [number [lindex $words 1] "line $line_number"]
    }
    bare {
      lassign [lrange $words 1 end] bare_nets loaded_nets
    }
    flops {
      lassign [lrange $words 1 end] flops(all) flops(core) flops(ring)
    }
    limit {
      lassign [lrange $words 1 end] workload limit result ratio
      dict set limits $workload [list [number $limit "limit of $workload"] $result [number $ratio "ratio of $workload"]]
    }
    figure {
      lassign [lrange $words 1 end] workload key value
      dict set figures $workload [string map {\\ ""} $key] [number $value "line $line_number"]
    }
    sram {
      dict set srams [string map {\\ ""} [lindex $words 1]] [lindex $words 2]
    }
    window {
      lassign [lrange $words 1 end] name frame cycles rows vectors length energy
      dict set windows_seen $name [dict create frame $frame cycles $cycles rows $rows vectors $vectors \
        length [number $length "length of $name"] energy [number $energy "energy of $name"]]
    }
    energy {
      lassign [lrange $words 1 end] name key value
      dict set energies $name [string map {\\ ""} $key] [number $value "line $line_number"]
    }
    frame {
      dict set frames [lindex $words 1] [list [number [lindex $words 2] "line $line_number"] [lrange $words 3 end]]
    }
    increment {
      lassign [lrange $words 1 end] workload unit value
      dict set increments $workload $unit [number $value "line $line_number"]
    }
    default {
      fail "$results_path line $line_number is not understood: $line"
    }
  }
}

# every item that the document needs
foreach key {source sha256 stage parasitics clocks checkout ports} {
  if {![info exists run] || ![dict exists $run $key] || [dict get $run $key] eq ""} {
    fail "$results_path has no $key"
  }
}
if {![info exists flops(ring)] || ![info exists limits] || ![info exists loaded_nets]} {
  fail "$results_path has no flop count, no limits or no count of nets without parasitics"
}
if {![info exists core_period]} {
  fail "$results_path has no core period"
}
foreach workload {idle partial} {
  if {![dict exists $limits $workload]} {
    fail "$results_path has no limit for $workload"
  }
}
foreach workload $workload_names {
  if {![dict exists $figures $workload total]} {
    fail "$results_path has no figure for the $workload workload"
  }
  foreach part $parts {
    foreach kind {dynamic leakage} {
      if {![dict exists $figures $workload $kind/$part]} {
        fail "$results_path has no $kind/$part figure for $workload"
      }
    }
  }
  if {[llength [dict keys [dict get $figures $workload] unit/*]] == 0} {
    fail "$results_path has no unit figures for $workload"
  }
  foreach name [dict keys $srams] {
    if {![dict exists $figures $workload sram/$name]} {
      fail "$results_path has no figure of SRAM $name for $workload"
    }
  }
}
if {[dict size $srams] == 0} {
  fail "$results_path names no SRAM"
}
foreach name [dict keys $windows] {
  if {![dict exists $windows_seen $name] || ![dict exists $energies $name]} {
    fail "$results_path has no window $name"
  }
}
foreach workload {workload partial} {
  if {![dict exists $frames $workload] || ![dict exists $increments $workload]
      || [llength [lindex [dict get $frames $workload] 1]] == 0} {
    fail "$results_path has no frame counts or increments for $workload"
  }
}

# parts and units must add up to each total
set units [lsort [string map {unit/ ""} [dict keys [dict get $figures workload] unit/*]]]
foreach workload $workload_names {
  set total [dict get $figures $workload total]
  set by_part 0.0
  foreach part $parts {
    set by_part [expr {$by_part + [dict get $figures $workload dynamic/$part] + [dict get $figures $workload leakage/$part]}]
  }
  set by_unit 0.0
  foreach unit $units {
    if {![dict exists $figures $workload unit/$unit]} {
      fail "$results_path has no figure of unit $unit for $workload"
    }
    set by_unit [expr {$by_unit + [dict get $figures $workload unit/$unit]}]
  }
  if {abs($by_part - $total) > 5e-3 * $total || abs($by_unit - $total) > 5e-3 * $total} {
    fail "$workload: parts add up to $by_part W and units to $by_unit W, against $total W"
  }
}

# sign-off's run of the same database
set report [json::json2dict [read_text $signoff_dir/report.json]]
set signoff_figures [dict get $report figures]
foreach key {power_mw internal_power_mw switching_power_mw leakage_power_mw clock_power_mw
             sequential_power_mw combinational_power_mw macro_power_mw workload_ns} {
  if {![dict exists $signoff_figures $key]} {
    fail "sign-off's report has no figure $key"
  }
  set signoff($key) [number [dict get $signoff_figures $key] "sign-off's $key"]
}
# A frozen check reads a start database too, so with more than one the final
# one must be named (POWER_SIGNOFF_ODB, as the report gives its path).
set databases {}
dict for {path digest} [dict get $report inputs] {
  if {[string match *.odb $path]} {
    dict set databases $path $digest
  }
}
if {[info exists ::env(POWER_SIGNOFF_ODB)] && $::env(POWER_SIGNOFF_ODB) ne ""} {
  if {![dict exists $databases $::env(POWER_SIGNOFF_ODB)]} {
    fail "sign-off's report reads no database $::env(POWER_SIGNOFF_ODB)"
  }
  set signoff_odb [dict get $databases $::env(POWER_SIGNOFF_ODB)]
} elseif {[dict size $databases] == 1} {
  set signoff_odb [lindex [dict values $databases] 0]
} else {
  fail "sign-off's report reads [dict size $databases] databases ([join [dict keys $databases] {, }]): name the final one in POWER_SIGNOFF_ODB"
}
if {$signoff_odb ne [dict get $run sha256]} {
  fail "sign-off ran on a database of sha256 '$signoff_odb', the power run on [dict get $run sha256]"
}
if {![dict exists $report checks power status] || [dict get $report checks power status] ne "pass"} {
  fail "sign-off's power check did not pass"
}
set total_text ""
foreach item [dict get $report checks power items] {
  if {[dict get $item name] eq "total"} {
    set total_text [dict get $item text]
  }
}
if {![regexp {mW on the run (\S+), mode (\S+), corner (\S+)$} $total_text -> signoff_bench signoff_mode signoff_corner]} {
  fail "sign-off's power total is not understood: '$total_text'"
}

# the recorded figure
set recorded ""
foreach line [split [read_text $record_path] \n] {
  lassign [split $line ,] name figure value
  if {$figure eq "power_mw" && $name eq [dict get $report name]} {
    set recorded [number $value "$record_path power_mw"]
  }
}
if {$recorded eq "" || abs($recorded - $signoff(power_mw)) > 1e-4 * $signoff(power_mw)} {
  fail "$record_path records power_mw '$recorded', the sign-off run $signoff(power_mw)"
}

# the specification's power of each macro, which sign-off adds to Liberty's
set assumed {}
foreach {match macro value} [regexp -all -inline {macro_mw\.(\S+)\s*=\s*([0-9.]+)} [read_text $limits_path]] {
  dict set assumed $macro $value
}
set assumed_mw 0.0
dict for {name macro} $srams {
  if {![dict exists $assumed $macro]} {
    fail "$limits_path gives no power for $macro"
  }
  set assumed_mw [expr {$assumed_mw + [dict get $assumed $macro]}]
}

# sign-off's power by instance, summed by unit
if {![file readable $signoff_dir/power/instances.tsv]} {
  fail "cannot read $signoff_dir/power/instances.tsv"
}
set channel [open $signoff_dir/power/instances.tsv]
gets $channel header
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  fail "sign-off's instances.tsv starts with '$header'"
}
set signoff_units {}
set signoff_srams {}
set signoff_cells 0.0
set signoff_cell_leakage 0.0
while {[gets $channel line] >= 0} {
  lassign [split $line \t] name cell internal switching leakage total
  number $total "sign-off's power of $name"
  set flat [string map {/ . \\ ""} $name]
  if {[dict exists $srams $flat]} {
    dict set signoff_srams $flat [expr {$total * 1e3}]
    continue
  }
  set unit [unit_of $name]
  if {$unit eq ""} {
    set unit top
  }
  dict set signoff_units $unit [expr {([dict exists $signoff_units $unit] ? [dict get $signoff_units $unit] : 0.0) + $total * 1e3}]
  set signoff_cells [expr {$signoff_cells + $total * 1e3}]
  set signoff_cell_leakage [expr {$signoff_cell_leakage + $leakage * 1e3}]
}
close $channel
if {[dict size $signoff_srams] != [dict size $srams]} {
  fail "sign-off's instances.tsv has [dict size $signoff_srams] of the [dict size $srams] SRAMs"
}
set signoff_liberty_srams 0.0
dict for {name value} $signoff_srams {
  set signoff_liberty_srams [expr {$signoff_liberty_srams + $value}]
}
set signoff_groups [expr {$signoff(clock_power_mw) + $signoff(sequential_power_mw) + $signoff(combinational_power_mw)}]
if {abs($signoff_cells - $signoff_groups) > 1e-3 * $signoff_groups} {
  fail "sign-off's cells add up to $signoff_cells mW, its groups to $signoff_groups mW"
}
if {abs($signoff_liberty_srams + $assumed_mw - $signoff(macro_power_mw)) > 1e-3 * $signoff(macro_power_mw)} {
  fail "sign-off's macro power $signoff(macro_power_mw) mW is not Liberty's $signoff_liberty_srams mW\
 and the specification's $assumed_mw mW"
}

# formatting
proc grouped {value decimals} {
  set text [format %.${decimals}f $value]
  regexp {^(-?)(\d+)(.*)$} $text -> sign whole fraction
  while {[regsub {(\d)(\d{3})(,|$)} $whole {\1,\2\3} whole]} {}
  return $sign$whole$fraction
}

proc uw {watts} {
  return [grouped [expr {$watts * 1e6}] 1]
}

proc mw {value} {
  return [format %.3f $value]
}

proc percent {value} {
  return [format %.1f%% [expr {100.0 * $value}]]
}

proc table {widths header rows} {
  global lines
  lappend lines ".. list-table::" "   :header-rows: 1" "   :widths: $widths" ""
  foreach row [linsert $rows 0 $header] {
    set first 1
    foreach cell $row {
      lappend lines [expr {$first ? "   * - $cell" : "     - $cell"}]
      set first 0
    }
  }
  lappend lines ""
}

proc paragraph {text} {
  global lines
  set line ""
  foreach word [split [regsub -all {\s+} [string trim $text] " "] " "] {
    if {$line ne "" && [string length "$line $word"] > 78} {
      lappend lines $line
      set line $word
    } else {
      set line [expr {$line eq "" ? $word : "$line $word"}]
    }
  }
  lappend lines $line ""
}

proc heading {text mark} {
  global lines
  lappend lines $text [string repeat $mark [string length $text]] ""
}

proc figure {workload key} {
  global figures
  return [dict get $figures $workload $key]
}

# window means in mW, from energy in pJ over a length in ns
proc window_mean {name key} {
  global energies windows_seen
  return [expr {[dict get $energies $name $key] / [dict get $windows_seen $name length]}]
}

set full [figure workload total]
set idle_ratio [lindex [dict get $limits idle] 2]
set partial_ratio [lindex [dict get $limits partial] 2]
set verdicts [list [lindex [dict get $limits idle] 1] [lindex [dict get $limits partial] 1]]
set passed [expr {$verdicts eq {PASS PASS}}]
set digest [string range [dict get $run sha256] 0 11]
set workload_period [lindex [dict get $frames workload] 0]
set partial_period [lindex [dict get $frames partial] 0]
set frame_rows 0
dict for {unit count} [lindex [dict get $frames workload] 1] {
  if {$unit ne "vectors"} {
    incr frame_rows $count
  }
}

set lines {}
lappend lines ".. Generated by scripts/power/power_doc.tcl from the results of make power. Written again by:"
if {[info exists ::env(POWER_SIGNOFF_ODB)] && $::env(POWER_SIGNOFF_ODB) ne ""} {
  if {![regexp {build/(eco[0-9]+)/} $::env(POWER_SIGNOFF_ODB) -> release]} {
    error "no ECO release in POWER_SIGNOFF_ODB $::env(POWER_SIGNOFF_ODB)"
  }
  lappend lines ".. make $release-power-doc POWER_RUN=\"$run_name\"" ""
} else {
  lappend lines ".. make power-doc POWER_DB=build/flow/final/band_detector.odb POWER_RUN=\"$run_name\"" ""
}

heading Power =
paragraph "The band detector draws [uw $full] µW of standard-cell power at full load, at TT, 0.70 V and 25 C.\
 Idle takes [percent $idle_ratio] of that and partial load [percent $partial_ratio],\
 [expr {$passed ? "within" : "against"}] the specification's limits of\
 [format %.0f%% [expr {100 * [lindex [dict get $limits idle] 0]}]] and\
 [format %.0f%% [expr {100 * [lindex [dict get $limits partial] 0]}]].\
 The figures belong to the final routed database of run $run_name, whose sha256 begins with $digest.\
 Their activity comes from gate-level simulation of the bench's idle, partial and workload runs.\
 The [expr {[dict size $srams] == 8 ? "eight" : [dict size $srams]}] SRAM macros are given apart, as estimates, because their only view is typical."

heading Figures -
set rows {}
foreach {label workload} {Idle idle "Partial load" partial} {
  lassign [dict get $limits $workload] limit result ratio
  lappend rows [list $label [uw [figure $workload total]] [percent $ratio] [format %.0f%% [expr {100 * $limit}]] $result]
}
lappend rows [list "Full load" [uw $full] 100.0% "" ""]
table "20 16 16 12 12" {Workload "Power (µW)" "Share of full load" Limit Result} $rows

set spef_text [expr {[string match extracted* [dict get $run parasitics]] ? ", since the run was given no SPEF" : ""}]
set bare_text ""
if {$bare_nets > 0} {
  set bare_text " Of the [grouped $loaded_nets 0] nets that drive a load, [grouped $bare_nets 0] carry no wire\
 capacitance after the SPEF is read, so the switching power of their wires is missing.\
 The script allows up to 1% of such nets."
}

heading Method -
paragraph "The figures follow the method of the specification's section on power figures.\
 The netlist is written from the database without the cells that have no signal pin (taps, fillers and decaps)\
 and simulated in Verilator without delays. Each window below is read as SAIF by OpenSTA with the TT Liberty\
 view of every cell. Parasitics are [regsub -all {(\d)(\d{3})\M} [dict get $run parasitics] {\1,\2}]$spef_text.$bare_text\
 Clocks are [dict get $run clocks]. The run was made from checkout [dict get $run checkout]."
paragraph "A whole-frame figure is the idle power plus each kind of window's\
 energy above idle, times its count in a [grouped $frame_rows 0]-row frame, over the frame period\
 ([grouped $workload_period 0] ns at 4K120 and [grouped $partial_period 0] ns at 4K60), with core_clk at\
 [format %g $core_period] ns.\
 Every part, unit and SRAM below goes through the same sums as the total."

heading Workloads -
paragraph "Idle is the idle run with no video, no vectors and the ring quiet, from 5,000 quiet cycles after\
 the last transfer to the next one. Partial load is a 4K60 frame with one 64-row ticker band, from frame 3\
 of the partial run. Full load is a 4K120 frame with four 128-row bands and the vector field streaming,\
 from frame 4 of the workload run. Both loads carry 135 block rows of vectors a frame.\
 Every window of rows holds whole 4K lines of 1,920 beats."
set descriptions {
  idle "no traffic"
  row0 "the frame's first row"
  plain "rows outside any slot"
  band "rows inside a slot, other than its last"
  last "a slot's last row"
  after "the row after a slot's last row"
  vectors "one block row of vectors"
  reference "a span of the same length in the next row, without vectors"
}
set rows {}
dict for {name settings} $windows {
  lassign [split $name .] workload unit
  set seen [dict get $windows_seen $name]
  set count ""
  if {$workload ne "idle" && [dict exists [lindex [dict get $frames $workload] 1] $unit]} {
    set count [grouped [dict get [lindex [dict get $frames $workload] 1] $unit] 0]
  }
  set increment ""
  if {[dict exists $increments $workload $unit]} {
    set increment [grouped [expr {[dict get $increments $workload $unit] * 1e-3}] 2]
  }
  lappend rows [list "``$name``" [dict get $descriptions $unit] [dict get $seen frame] [grouped [dict get $seen cycles] 0] \
    [dict get $seen rows] [grouped [dict get $seen vectors] 0] [grouped [expr {[dict get $seen energy] * 1e-3}] 2] $increment $count]
}
table "18 22 7 10 7 8 10 10 8" {Window Contents Frame Cycles Rows Vectors "Energy (nJ)" "Above idle, each (nJ)" "In a frame"} $rows

heading "Breakdown by part" -
paragraph "The clock network is every buffer and clock gate from the clock ports to the flops and SRAMs,\
 with the nets that they drive. Its ungated part runs ahead of the first clock gate and includes the gates\
 themselves and the clock ports' own nets ([uw [dict get $run ports]] µW). Its gated part lies below them.\
 Sequential power is that of the flops and latches ($flops(core) of the $flops(all) flops run free on core_clk and\
 $flops(ring) on ring_clk), combinational power that of every other cell. Leakage covers every standard cell."
set rows {}
set leakage {}
foreach workload $workload_names {
  set sum 0.0
  foreach part $parts {
    set sum [expr {$sum + [figure $workload leakage/$part]}]
  }
  dict set leakage $workload $sum
}
lappend rows [list Leakage {*}[lmap workload $workload_names {uw [dict get $leakage $workload]}]]
foreach {label part} {"Clock network, ungated" ungated "Clock network, gated" gated Sequential sequential \
    Combinational combinational} {
  lappend rows [list $label {*}[lmap workload $workload_names {uw [figure $workload dynamic/$part]}]]
}
set part_sums {}
foreach workload $workload_names {
  set sum [dict get $leakage $workload]
  foreach part $parts {
    set sum [expr {$sum + [figure $workload dynamic/$part]}]
  }
  dict set part_sums $workload $sum
}
lappend rows [list Sum {*}[lmap workload $workload_names {uw [dict get $part_sums $workload]}]]
table "40 20 20 20" {"Part (µW)" Idle "Partial load" "Full load"} $rows
set excess [expr {([dict get $part_sums workload] - $full) * 1e6}]
if {abs($excess) >= 0.05} {
  paragraph "The rows here and by unit are OpenSTA's figures cell by cell. Their sum differs from its figure\
 for the whole design, in the table of figures, by [format %+.1f $excess] µW at full load."
}

heading "Breakdown by unit" -
paragraph "A unit is a top-level instance of the RTL, with every cell that synthesis and layout named after it.\
 Cells added at the top level (clock tree, hold and port buffers) stand on two rows of their own."
set labels {top.clock "Top level, clock tree" top.other "Top level, other cells"}
set order [lsort -real -decreasing -index 1 [lmap unit $units {list $unit [figure workload unit/$unit]}]]
set rows {}
foreach pair $order {
  set unit [lindex $pair 0]
  set label [expr {[dict exists $labels $unit] ? [dict get $labels $unit] : "``$unit``"}]
  lappend rows [list $label {*}[lmap workload $workload_names {uw [figure $workload unit/$unit]}]]
}
lappend rows [list Sum {*}[lmap workload $workload_names {uw [dict get $part_sums $workload]}]]
table "40 20 20 20" {"Unit (µW)" Idle "Partial load" "Full load"} $rows

heading "SRAM macros" -
paragraph "The SRAMs are left out of the figures above. Their power below comes from the same windows and sums,\
 with the typical Liberty view that is their only one, so it is an estimate.\
 The specification counts each 256x64 macro as 1.0 mW and each 256x128 as 1.6 mW for the IR drop."
set rows {}
set sums {idle 0.0 partial 0.0 workload 0.0}
dict for {name macro} $srams {
  lappend rows [list "``$name``" $macro {*}[lmap workload $workload_names {uw [figure $workload sram/$name]}]]
  foreach workload $workload_names {
    dict set sums $workload [expr {[dict get $sums $workload] + [figure $workload sram/$name]}]
  }
}
lappend rows [list Total "" {*}[lmap workload $workload_names {uw [dict get $sums $workload]}]]
table "40 18 14 14 14" {Instance Macro "Idle (µW)" "Partial load (µW)" "Full load (µW)"} $rows

# comparison with sign-off
set band_window workload.band
set band_length [dict get $windows_seen $band_window length]
set band_cycles_per_row [expr {[dict get $windows_seen $band_window cycles] / double([dict get $windows_seen $band_window rows])}]
set ports_mw [expr {[dict get $run ports] * 1e3}]
foreach {group members} {clock {ungated gated} sequential sequential combinational combinational} {
  set frame_value 0.0
  set window_value 0.0
  foreach part $members {
    set frame_value [expr {$frame_value + ([figure workload dynamic/$part] + [figure workload leakage/$part]) * 1e3}]
    set window_value [expr {$window_value + [window_mean $band_window dynamic/$part] + [window_mean $band_window leakage/$part]}]
  }
  if {$group eq "clock"} {
    set window_value [expr {$window_value + $ports_mw}]
  }
  set ours($group) $frame_value
  set ours_window($group) $window_value
}
set ours_cells [expr {$full * 1e3}]
set ours_window_cells [expr {$ours_window(clock) + $ours_window(sequential) + $ours_window(combinational)}]
set ours_leakage [expr {[dict get $leakage workload] * 1e3}]
set ours_window_leakage 0.0
foreach part $parts {
  set ours_window_leakage [expr {$ours_window_leakage + [window_mean $band_window leakage/$part]}]
}
set ours_srams [expr {[dict get $sums workload] * 1e3}]
set ours_window_srams 0.0
dict for {name macro} $srams {
  set ours_window_srams [expr {$ours_window_srams + [window_mean $band_window sram/$name]}]
}

heading "Sign-off's power figure" -
paragraph "Sign-off records [format %.2f $signoff(power_mw)] mW for the workload. That figure holds the SRAMs\
 at Liberty's power plus the specification's power for IR drop, and averages the whole workload run.\
 The table sets its parts beside this report's, in mW. Sign-off's clock, sequential and combinational\
 figures each include their cells' leakage, so this report's are given the same way here."
set rows {}
lappend rows [list "Clock network" [mw $signoff(clock_power_mw)] [mw $ours(clock)] [mw $ours_window(clock)]]
lappend rows [list Sequential [mw $signoff(sequential_power_mw)] [mw $ours(sequential)] [mw $ours_window(sequential)]]
lappend rows [list Combinational [mw $signoff(combinational_power_mw)] [mw $ours(combinational)] [mw $ours_window(combinational)]]
lappend rows [list "Standard cells" [mw $signoff_groups] [mw $ours_cells] [mw $ours_window_cells]]
lappend rows [list "Standard-cell leakage, included above" [mw $signoff_cell_leakage] [mw $ours_leakage] [mw $ours_window_leakage]]
lappend rows [list "SRAMs, Liberty (estimate)" [mw $signoff_liberty_srams] [mw $ours_srams] [mw $ours_window_srams]]
lappend rows [list "SRAMs, the specification's power for IR drop" [mw $assumed_mw] "not added" "not added"]
lappend rows [list Total [mw $signoff(power_mw)] [mw [expr {$ours_cells + $ours_srams}]] [mw [expr {$ours_window_cells + $ours_window_srams}]]]
table "34 22 22 22" {Part "Sign-off, workload run" "This report, full load" "This report, workload band rows"} $rows

set rows {}
lappend rows [list Activity "run $signoff_bench, whole run, [grouped [expr {$signoff(workload_ns) / 1e6}] 3] ms" \
  "windows of the idle and workload runs, scaled to a [grouped $frame_rows 0]-row 4K120 frame" \
  "window ``$band_window``, [grouped [dict get $windows_seen $band_window cycles] 0] cycles"]
lappend rows [list "Cycles a row" "as the bench plays them" [grouped [expr {$workload_period / $core_period / double($frame_rows)}] 0] [grouped $band_cycles_per_row 0]]
lappend rows [list Corner "$signoff_corner, mode $signoff_mode" "TT, 0.70 V, 25 C" "TT, 0.70 V, 25 C"]
lappend rows [list Parasitics "extracted by sign-off" "extracted here" "extracted here"]
lappend rows [list "SRAM power" "Liberty plus [mw $assumed_mw] mW" "Liberty, given apart" "Liberty, given apart"]
table "22 26 26 26" {Condition "Sign-off" "This report, full load" "This report, band rows"} $rows

paragraph "Both sides use the TT corner and parasitics extracted from the same routed database, so the corner\
 does not explain the gap. Two other things do. First, [mw $signoff(macro_power_mw)] mW of sign-off's total is SRAM power:\
 [mw $signoff_liberty_srams] mW from Liberty, plus the specification's [mw $assumed_mw] mW\
 (1.0 mW for each 256x64 macro and 1.6 mW for each 256x128), which sign-off adds to Liberty's figure.\
 This report leaves the SRAMs out of its limits, as the specification asks for standard-cell power.\
 Second, sign-off's activity is the mean over the whole workload run, in which a 4K line of a band\
 comes every [grouped $band_cycles_per_row 0] cycles, while a 4K120 frame gives each row\
 [grouped [expr {$workload_period / $core_period / double($frame_rows)}] 0] cycles and has\
 [dict get [lindex [dict get $frames workload] 1] band] band rows of [grouped $frame_rows 0].\
 Over the band rows of the workload run, this report reads [mw $ours_window_cells] mW of\
 standard-cell power, against sign-off's [mw $signoff_groups] mW over the whole run.\
 The band rows leave out the search, which runs in a slot's last row.\
 In that row (window ``workload.last``) ``u_sad_search`` draws\
 [mw [window_mean workload.last unit/u_sad_search]] mW, which is why its row below reads higher at sign-off."

set rows {}
set signoff_top 0.0
set ours_top {}
foreach workload_key {frame window} {
  dict set ours_top $workload_key 0.0
}
foreach pair $order {
  set unit [lindex $pair 0]
  set frame_value [expr {[figure workload unit/$unit] * 1e3}]
  set window_value [window_mean $band_window unit/$unit]
  if {[dict exists $labels $unit]} {
    dict set ours_top frame [expr {[dict get $ours_top frame] + $frame_value}]
    dict set ours_top window [expr {[dict get $ours_top window] + $window_value}]
    continue
  }
  set signoff_value [expr {[dict exists $signoff_units $unit] ? [dict get $signoff_units $unit] : 0.0}]
  lappend rows [list "``$unit``" [mw $signoff_value] [mw $frame_value] [mw $window_value]]
}
set signoff_top [expr {[dict exists $signoff_units top] ? [dict get $signoff_units top] : 0.0}]
lappend rows [list "Top level" [mw $signoff_top] [mw [dict get $ours_top frame]] [mw [expr {[dict get $ours_top window] + $ports_mw}]]]
lappend rows [list "Standard cells" [mw $signoff_cells] [mw $ours_cells] [mw $ours_window_cells]]
table "34 22 22 22" {"Unit (mW)" "Sign-off, workload run" "This report, full load" "This report, workload band rows"} $rows

set delays [expr {[lsearch -glob [dict get $report checks power notes] "*without cell delays*"] >= 0
  ? " Its own note says that its activity comes from a run without cell delays, as does this report's." : ""}]
paragraph "Sign-off's figures come from its run of the same database (sha256 $digest) and its own list of\
 power by instance.$delays"

# written only when complete
set temporary $output.new
set channel [open $temporary w]
puts -nonewline $channel [join [lrange $lines 0 end-1] \n]\n
close $channel
file rename -force $temporary $output
puts "power_doc.tcl: $output written for run $run_name"
