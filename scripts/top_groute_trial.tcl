# Trial of the top's first global route with the layer adjustment ADJ on
# M2 to M7, on build/csl_top/6_cts.odb: overflow markers and the timing
# before repair. Nothing is written but TRIAL_DIR/congestion_ADJ.rpt.
#   ADJ=0.15 TRIAL_DIR=/tmp openroad -no_init -exit scripts/top_groute_trial.tcl
# with TILE_LEF, TILE_LIB_SLOW and TILE_LIB_FAST set as flow/top.mk sets them.
source flow/top/stage.tcl
read_both_corners
read_db $out/6_cts.odb
set ::clock_tree_built 1
read_constraints constraints/csl_top_func.sdc
leave_out_tile_paths
set_parasitics
set block [ord::get_db_block]
set adj $::env(ADJ)
set_routing_layers -signal M2-M8 -clock M4-M8
set_global_routing_layer_adjustment M2-M7 $adj
set_global_routing_layer_adjustment M8 1.0
set report $::env(TRIAL_DIR)/congestion_$adj.rpt
file delete $report
global_route -congestion_report_file $report -resistance_aware -congestion_iterations 20 -allow_congestion -verbose
set markers 0
if {[file exists $report]} {
  set f [open $report]; set markers [regexp -all -line {^violation type:} [read $f]]; close $f
}
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts [format "trial: adjustment %s, overflow markers %d, %s" $adj $markers [timing_summary]]
