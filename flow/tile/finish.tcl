# Tile fill and hand-off database
source flow/load.tcl
set out build/csl_tile
file mkdir $out/reports
read_corner slow
# The routed database: the route, the ECO's route or the mended route (tile.mk)
set source $::env(FINISH_SOURCE)
read_db $source
set ::clock_tree_built 1
read_constraints constraints/csl_tile_func.sdc
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
puts "finish: reading $source"

# Fill every free site of every row with fill of each flavour in use, so
# that every threshold implant stays continuous; the taps stay where they are
set fillers {}
foreach flavour $vt_flavours {
  foreach name {FILLER FILLERxp5} {
    lappend fillers ${name}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
check_placement -verbose

# Connect the fill's supply pins
connect_supply
check_power_grid -net VDD
check_power_grid -net VSS

# Save the database, the DEF and the netlist before extraction, which
# drops the router's patches
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# Extract parasitics for the views and the hand-off
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/final.spef

# Report timing at the slow corner from the written parasitics. Timed
# straight after extraction in this session, the capped route of pass 3
# read -79.4 ps; its SPEF read back gives -448.7 ps, as signoff does.
read_spef $out/final.spef
set_propagated_clock [all_clocks]
report_checks -path_delay max -group_path_count 20 -digits 1 > $out/reports/final_paths.txt
report_checks -path_delay min -group_path_count 20 -digits 1 >> $out/reports/final_paths.txt
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]

# Area and fill
set die [$block getDieArea]
set counts {cells 0 fill 0 taps 0}
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]]} {
    dict incr counts fill
  } elseif {[string match TAPCELL* [$master getName]]} {
    dict incr counts taps
  } else {
    dict incr counts cells
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
  }
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "finish: done, %d cells (%.1f um2), %d taps, %d fill, die %.1f um2, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps (slow corner)" \
  [dict get $counts cells] [expr {$cell_area / $dbu / $dbu}] [dict get $counts taps] [dict get $counts fill] \
  [expr {[$die dx] * double([$die dy]) / $dbu / $dbu}] [expr {min(0.0, $setup)}] $tns [expr {min(0.0, $hold)}]]
