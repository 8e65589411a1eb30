# Tile route mending: the router's checker on each mended window
#
# Reads MEND_ODB and the windows of MEND_WINDOWS (um, one a line; lines
# naming a rerouted net are skipped), runs the router's design-rule check
# on each window grown by a micron, and writes the markers to
# MEND_CHECK_REPORT. Any marker, a window file without windows or an
# unparsed line fails the stage.
source flow/load.tcl
read_db $::env(MEND_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set windows {}
set file [open $::env(MEND_WINDOWS)]
foreach line [split [read $file] "\n"] {
  if {[string trim $line] eq "" || [string match "net *" $line]} {
    continue
  }
  if {[llength $line] != 4 || ![string is double -strict [lindex $line 0]]} {
    error "mend_check: unparsed line in $::env(MEND_WINDOWS): $line"
  }
  lappend windows $line
}
close $file
if {![llength $windows]} {
  error "mend_check: no window in $::env(MEND_WINDOWS)"
}

set report [open $::env(MEND_CHECK_REPORT) w]
set total 0
set index 0
foreach window $windows {
  lassign $window x0 y0 x1 y1
  set box [list [expr {int(($x0 - 1.0) * $dbu)}] [expr {int(($y0 - 1.0) * $dbu)}] \
    [expr {int(($x1 + 1.0) * $dbu)}] [expr {int(($y1 + 1.0) * $dbu)}]]
  set name mend_$index
  set rpt [file rootname $::env(MEND_CHECK_REPORT)]_$index.rpt
  drt::check_drc -box $box -output_file $rpt -marker_name $name
  set category [$block findMarkerCategory $name]
  if {$category eq "NULL"} {
    error "mend_check: the check of window $index left no marker category"
  }
  set markers [$category getMarkerCount]
  puts $report [format "window %d (%.3f, %.3f) - (%.3f, %.3f) um: %d markers" $index $x0 $y0 $x1 $y1 $markers]
  puts [format "mend_check: window %d (%.3f, %.3f) - (%.3f, %.3f) um, %d markers" $index $x0 $y0 $x1 $y1 $markers]
  incr total $markers
  incr index
}
close $report
if {$total > 0} {
  error "mend_check: $total markers in the mended windows"
}
puts "mend_check: done, no marker in $index windows"
