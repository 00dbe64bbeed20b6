# The router's own check on a box, in database units. Each marker comes back
# as {type layer x y nets}, with its centre in database units and the names
# of the nets among its sources. Every marker of the report must parse.
proc window_markers {box report_file} {
  file delete $report_file
  drt::check_drc -box $box -output_file $report_file
  if {![file exists $report_file]} {
    error "the router's check wrote no report $report_file"
  }
  set channel [open $report_file]
  set text [read $channel]
  close $channel
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set markers {}
  foreach entry [regexp -all -inline {violation type:[^\n]*\n[^\n]*srcs:[^\n]*\n[^\n]*bbox[^\n]*} $text] {
    set number {\s*([-0-9.]+)\s*}
    if {![regexp {violation type:\s*([^\n]*)} $entry -> type]
        || ![regexp {srcs:([^\n]*)} $entry -> sources]
        || ![regexp "bbox = \\(${number},${number}\\) - \\(${number},${number}\\) on Layer (\\S+)" $entry \
               -> x1 y1 x2 y2 layer]} {
      error "unparsed marker in $report_file: $entry"
    }
    set nets [lmap source $sources {expr {[string match net:* $source] ? [string range $source 4 end] : [continue]}}]
    lappend markers [list [string trim $type] $layer [expr {round(($x1 + $x2) / 2.0 * $micron)}] \
      [expr {round(($y1 + $y2) / 2.0 * $micron)}] $nets]
  }
  if {[llength $markers] != [regexp -all {violation type} $text]} {
    error "[regexp -all {violation type} $text] markers in $report_file, [llength $markers] parsed"
  }
  return $markers
}
