# Greenfinch-CSL top detailed route
source flow/top/stage.tcl
read_db $out/7_groute.odb
set block [ord::get_db_block]
puts "route: reading $out/7_groute.odb, [llength [$block getNets]] nets"

# Route on the global route's guides, M2 to M7. ROUTE_ITERATIONS caps the
# router's passes; by default it runs to the end.
set route_arguments {}
if {[info exists ::env(ROUTE_ITERATIONS)]} {
  lappend route_arguments -droute_end_iter $::env(ROUTE_ITERATIONS)
}
set_routing_layers -signal M2-M7 -clock M4-M7

# Write the database after each pass of the router, so that a route stopped
# by the end of a session leaves its last pass behind
file delete -force $out/route_snapshots
file mkdir $out/route_snapshots
set_debug_level DRT snapshot 1
detailed_route_debug -snapshot_dir $out/route_snapshots
detailed_route -output_drc $out/reports/route_drc.rpt -verbose 1 {*}$route_arguments
set violations [detailed_route_num_drvs]

# ASAP7 has no antenna rules and no diode cell, so a violation here stops
# the flow for a look rather than a repair
set antenna_nets [check_antennas -report_file $out/reports/route_antennas.txt]
if {$antenna_nets > 0} {
  error "route: $antenna_nets nets break antenna rules"
}
write_db $out/8_route.odb
puts "route: done, $violations violations, $antenna_nets antenna violations"
