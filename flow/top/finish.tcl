# Greenfinch-CSL top fill and final database
source flow/top/stage.tcl
read_both_corners
read_db $out/8_route.odb
set ::clock_tree_built 1
read_constraints constraints/csl_top_func.sdc
leave_out_tile_paths
set_parasitics
set block [ord::get_db_block]
puts "finish: reading $out/8_route.odb"

# Fill every free site of every row with fill of each flavour in use, so
# that every threshold implant stays continuous; the taps stay where they are.
# The decap cells come first, as in the platform's own fill list: the top's
# free rows took 1,535,854 fill cells of one or two sites in pass 5, and
# signoff's LVS, which traces every cell's supply pins, ran out of memory on
# them. Decap cells draw M1 only inside their outline, and the top routes on
# M2 and above.
set fillers {}
foreach flavour $vt_flavours {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${name}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
check_placement -verbose

# Connect the fill's supply pins
connect_supply
check_power_grid -net VDD
check_power_grid -net VSS

# Rename the clock tree's group buffers, which carry the name of the net
# that they drive. Verilog readers refuse a cell and a wire of one name.
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] ne "NULL"} {
    $inst rename ${name}_buffer
    incr renamed
  }
}
puts "finish: $renamed cells renamed apart from their nets"

# Save the database, the DEF and the netlist before extraction, which
# drops the router's patches
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# Extract parasitics for flat timing and the hand-off; one rule set serves
# both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/final.spef
}

# Timing with extracted parasitics, setup at the slow corner and hold at both
set_propagated_clock [all_clocks]
report_checks -path_delay max -group_path_count 20 -digits 1 > $out/reports/final_paths.txt
report_checks -path_delay min -group_path_count 20 -digits 1 >> $out/reports/final_paths.txt

# Area and fill
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set counts {cells 0 fill 0 taps 0}
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    dict incr counts fill
  } elseif {[string match TAPCELL* [$master getName]]} {
    dict incr counts taps
  } else {
    dict incr counts cells
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
  }
}
puts [format "finish: done, %d cells (%.1f um2), %d taps, %d fill, die %.1f x %.1f um, %s" \
  [dict get $counts cells] [expr {$cell_area / $dbu / $dbu}] [dict get $counts taps] [dict get $counts fill] \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] [timing_summary]]
