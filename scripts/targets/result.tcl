set project [file normalize [file join [file dirname [info script]] .. ..]]
set database $project/build/flow/final/band_detector.odb
if {[info exists ::env(TARGET_DB)] && $::env(TARGET_DB) ne ""} {
  set database $::env(TARGET_DB)
}

proc result_path {name} {
  global project
  if {[info exists ::env(TARGET_RESULT)] && $::env(TARGET_RESULT) ne ""} {
    return [file normalize $::env(TARGET_RESULT)]
  }
  return $project/build/targets/$name.txt
}

# one line to the log and to the result file, then the exit status
proc record {name passed text} {
  set line "[expr {$passed ? "PASS" : "FAIL"}] $name: $text"
  set path [result_path $name]
  file mkdir [file dirname $path]
  set channel [open $path w]
  puts $channel $line
  close $channel
  puts $line
  exit [expr {$passed ? 0 : 1}]
}

proc need_database {name} {
  global database
  if {![file isfile $database]} {
    record $name 0 "no database at $database"
  }
  read_db $database
}
