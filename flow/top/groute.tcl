# Greenfinch-CSL top global route
source flow/top/stage.tcl
read_both_corners
read_db $out/6_cts.odb
set ::clock_tree_built 1
read_constraints constraints/csl_top_func.sdc
leave_out_tile_paths
set_parasitics
set_dont_use $dont_use_cells
set block [ord::get_db_block]
puts "groute: reading $out/6_cts.odb, [llength [$block getInsts]] instances"

# Signals on M2 to M7, the clock on M4 to M7; M8 and M9 carry supply only.
# The global router is given M8 as its top layer with no capacity at all:
# with M7 as its top layer it left M7 no capacity over the tiles, whose
# abstract blocks M1 to M6, so that no net could cross a tile row (164
# overflow markers a crossing net) although M7 is free there. The detailed
# router stays on M2 to M7. With 25% of each layer held back, the route of
# pass 5 overflowed by one or two tracks in 59 gcells at the bank mouths
# of tile row 0 while the die as a whole used 20% of its tracks; with 15%
# held back the same placement routed without overflow, 16% less wire and
# setup -341.2 ps against -424.8 ps before repair (run record Top back end,
# Pass 6).
set_routing_layers -signal M2-M8 -clock M4-M8
set_global_routing_layer_adjustment M2-M7 0.15
set_global_routing_layer_adjustment M8 1.0

# Route, and stop here on any overflow. The router writes its congestion
# report only where edges overflow, a marker for each. Twenty passes bound
# the stage; with fifty, the router ran for an hour on overflow that it
# could not clear. The router weighs each layer's resistance for
# timing-critical nets, which on the tile took the first route from -505 ps
# to -62 ps.
proc route_overflow {report arguments} {
  file delete $report
  global_route -congestion_report_file $report -resistance_aware {*}$arguments
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set markers [regexp -all -line {^violation type:} [read $file]]
  close $file
  return [expr {max($markers, [file size $report] > 0)}]
}
set overflow [route_overflow $out/reports/groute_congestion.rpt {-congestion_iterations 20 -allow_congestion -verbose}]
puts "groute: overflow $overflow after the first route"

# With overflow left, hand the routes to the detailed router as they are,
# which may clear an overflow of one track. The repair and a second route
# would take as long again, so repair is left to an ECO on the routed
# database.
if {$overflow > 0} {
  puts "groute: WARNING $overflow edges overflow by one track or more, repair skipped; see $out/reports/groute_congestion.rpt"
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
  write_guides $out/7_groute.guide
  write_db $out/7_groute.odb
  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
    -digits 1 > $out/reports/groute_paths.txt
  report_checks -path_delay min -group_path_count 20 -digits 1 >> $out/reports/groute_paths.txt
  puts [format "groute: done, %d instances, overflow %d, %s" [llength [$block getInsts]] $overflow [timing_summary]]
  exit
}

# Repair with the routes' parasitics, then route the changed nets again
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts "groute: before repair, [timing_summary]"
repair_design
repair_setup
repair_hold
global_route -start_incremental
detailed_placement
set overflow [route_overflow $out/reports/groute_congestion_repair.rpt -end_incremental]
if {$overflow > 0} {
  error "groute: $overflow edges overflow after repair; see $out/reports/groute_congestion_repair.rpt"
}
connect_supply
check_placement -verbose

estimate_parasitics -global_routing
write_guides $out/7_groute.guide
write_db $out/7_groute.odb

# Report
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
  -digits 1 > $out/reports/groute_paths.txt
report_checks -path_delay min -group_path_count 20 -digits 1 >> $out/reports/groute_paths.txt
puts [format "groute: done, %d instances, overflow %d, %s" [llength [$block getInsts]] $overflow [timing_summary]]
