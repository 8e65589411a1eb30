# Tile detailed route, and the ECO's route of the cells that the timing ECO
# changed. ROUTE_STAGE=eco routes 9_eco_cells.odb to 9_eco.odb, stepped as a
# resumed route from its first row; by default the stage routes the global
# route to 8_route.odb.
source flow/load.tcl
set out build/csl_tile
file mkdir $out/reports
read_corner slow
set stage route
if {[info exists ::env(ROUTE_STAGE)]} {
  set stage $::env(ROUTE_STAGE)
}
switch -- $stage {
  route {
    set start $out/7_groute.odb
    set snapshots $out/route_snapshots
    set result $out/8_route.odb
    set report $out/reports/route_drc.rpt
  }
  eco {
    set start $out/9_eco_cells.odb
    set snapshots $out/eco_snapshots
    set result $out/9_eco.odb
    set report $out/reports/eco_drc.rpt
  }
  default {
    error "route: ROUTE_STAGE=$stage is neither route nor eco"
  }
}

# A stopped route resumes from its last database with ROUTE_RESUME=1 (see
# the resume below).
set routed [lindex [exec sha256sum $start] 0]
set resume [expr {[info exists ::env(ROUTE_RESUME)] && $::env(ROUTE_RESUME) eq "1"}]
if {$resume} {
  set taken [lsort -command {apply {{a b} {expr {[file mtime $a] - [file mtime $b]}}}} \
    [glob -nocomplain $snapshots/drt_*.odb]]
  if {![llength $taken]} {
    error "route: ROUTE_RESUME=1 but no snapshot in $snapshots"
  }

  # Resume only from a route of the same start
  set file [open $snapshots/groute.sha256]
  set from [string trim [read $file]]
  close $file
  if {$from ne $routed} {
    error "route: the snapshots in $snapshots come from another $start"
  }
  set start [lindex $taken end]
} else {
  file delete -force $snapshots
  file mkdir $snapshots
  set file [open $snapshots/groute.sha256 w]
  puts $file $routed
  close $file
}
read_db $start
set ::clock_tree_built 1
read_constraints constraints/csl_tile_func.sdc
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
puts "route: reading $start, [llength [$block getNets]] nets"

# Route on the global route's guides, M2 to M6. ROUTE_ITERATIONS caps the
# router's passes for a quick, unclean layout; by default it runs to the end.
set_routing_layers -signal M2-M6 -clock M4-M6
set route_arguments {}
if {[info exists ::env(ROUTE_ITERATIONS)]} {
  lappend route_arguments -droute_end_iter $::env(ROUTE_ITERATIONS)
}
source flow/tile/route_resume.tcl
if {$stage eq "route" && !$resume} {
  # Write the database after each pass of the router, so that a stopped
  # route can resume from there
  set_debug_level DRT snapshot 1
  detailed_route_debug -snapshot_dir $snapshots
  detailed_route -output_drc $report -verbose 1 {*}$route_arguments
  set violations [detailed_route_num_drvs]
} elseif {[handed_over $snapshots $start]} {
  # ROUTE_ITERATIONS ends before the snapshot's next row: the snapshot's
  # route is the stage's, violations and all, for the ECO's route to repair
  set violations [step_violations $snapshots]
  puts "route: ROUTE_ITERATIONS=$::env(ROUTE_ITERATIONS) ends before row\
    [step_row $snapshots]; $start is written as it stands, with $violations"
} else {
  resume_route $snapshots $start $report
  set violations [detailed_route_num_drvs]
}

# Antenna rules, where the kit has them. ASAP7 has none and no diode cell,
# so a violation here stops the flow for a look rather than a repair.
set antenna_nets [check_antennas -report_file $out/reports/${stage}_antennas.txt]
if {$antenna_nets > 0} {
  error "route: $antenna_nets nets break antenna rules"
}
write_db $result
if {[string is integer -strict $violations]} {
  set violations "$violations violations"
}
puts "route: done, $violations, $antenna_nets antenna violations"
