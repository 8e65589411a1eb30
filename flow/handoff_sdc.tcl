# Constraints for the hand-off
set level $::env(LEVEL)
set mode $::env(MODE)

# Read the slow corner's views of the level
if {$level eq "csl_top"} {
  source flow/top/views.tcl
  read_views slow
} else {
  source flow/load.tcl
  read_corner slow
}

# Read the routed level with its parasitics, or a database without them
# (the placed level) to try the step before routing
set database $::env(DATABASE)
puts "handoff_sdc: $mode mode of $level from $database"
read_db $database

# Resolve the port budgets against the extracted tree, so that the written
# file names its reference registers and reads without the flow's own Tcl
if {[info exists ::env(SPEF)]} {
  set ::clock_tree_built 1
  read_spef $::env(SPEF)
}
read_constraints constraints/${level}_$mode.sdc

set file build/handoff/$level/${level}_$mode.sdc
file mkdir [file dirname $file]
write_sdc -no_timestamp $file
puts "handoff_sdc: wrote $file, [llength [all_clocks]] clocks"
