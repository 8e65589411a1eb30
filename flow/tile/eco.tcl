# Tile timing ECO on the routed database
source flow/load.tcl
set out build/csl_tile
file mkdir $out/reports

# Read both corners and the routed tile
suppress_message STA 1212
define_corners slow fast
foreach corner {slow fast} {
  foreach file [liberty_files $corner] {
    read_liberty -corner $corner $file
  }
}
read_db $out/8_route.odb
set ::clock_tree_built 1
read_constraints constraints/csl_tile_func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# Legalise with a free site beside every cell
set_placement_padding -global -left 1 -right 1
set block [ord::get_db_block]
puts "eco: reading $out/8_route.odb, [llength [$block getInsts]] cells"

# Extract the routed wires and time from the written parasitics, which
# read as signoff does where timing straight after extraction did not
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/reports/eco_before.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/reports/eco_before.spef
}
read_constraints constraints/csl_tile_func.sdc
proc slack_line {} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  return [format "setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
    [expr {min(0.0, $setup)}] $tns [expr {min(0.0, $hold)}]]
}
puts "eco: before, [slack_line]"

# Keep every routed cell in place; only the ECO's new and resized cells move
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getId] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# Repair setup, then hold with the margin that flat timing at the top needs
set_routing_layers -signal M2-M6 -clock M4-M6
global_route -start_incremental

# Repair slew and capacitance first, with the scan enable free: case
# analysis holds it in the functional constraints, and repair then skips
# its nets
unset_case_analysis [get_ports scan_en]
set_max_fanout 24 [current_design]
repair_design
read_constraints constraints/csl_tile_func.sdc
puts "eco: after repair_design, [slack_line]"

# Buffer removal is skipped: on the pass-7 tile its slew estimate crashed
# the tool (signal 11 in Resizer::stitchTrees)
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal -verbose
puts "eco: after setup repair, [slack_line]"
unset_dont_use [get_lib_cells HB*xp67$cell_suffix]
repair_timing -hold -hold_margin 5 -max_buffer_percent 10 -verbose

# Mend what hold repair leaves, in one round on the extracted wires. Every
# mending names its cells alike, so the cells of an earlier one are renamed
# first.
source flow/tile/hold.tcl

# Guard the mending with each delay cell's slower edge at the slow corner
# (fall, 0.72 fF, 10 ps). The rising-edge figures of the global route stage
# let HB4xp67 (103 to 108 ps on the routed tile) onto paths with too little
# setup slack.
set hold_cells {HB4xp67 100 HB3xp67 74 HB2xp67 51 HB1xp67 30}
proc rename_mended {prefix} {
  set block [ord::get_db_block]
  foreach object [concat [$block getInsts] [$block getNets]] {
    set name [$object getName]
    if {[string match hold_mend_* $name] && ![$object rename $prefix$name]} {
      error "eco: cannot rename $name to $prefix$name"
    }
  }
}
rename_mended groute_
set mended [mend_hold 5 1 {}]
set_dont_use [get_lib_cells HB*xp67$cell_suffix]
puts "eco: $mended delay cells from hold mending, [slack_line]"

# Win back the setup that the delay cells took, with threshold swaps and
# sizing only
repair_timing -setup -setup_margin 5 -repair_tns 100 -sequence vt_swap,sizeup,swap -verbose
puts "eco: after the second setup repair, [slack_line]"

# Mend the hold paths that the faster cells broke, where setup allows
rename_mended eco_first_
unset_dont_use [get_lib_cells HB*xp67$cell_suffix]
set mended [mend_hold 5 1 {}]
set_dont_use [get_lib_cells HB*xp67$cell_suffix]
puts "eco: $mended delay cells from the second hold mending, [slack_line]"

# Free the changed cells, legalise them and lock the rest again
set changed {}
foreach inst [$block getInsts] {
  set id [$inst getId]
  if {![dict exists $before $id] || [dict get $before $id] ne [[$inst getMaster] getName]} {
    lappend changed $inst
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
connect_supply
puts "eco: [llength $changed] cells added or resized"

# Reroute the nets whose pins changed
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets rerouted"
global_route -end_incremental -resistance_aware

# Route the changed nets. The router's own schedule would spend three
# passes rechecking every worker, since the database has routes; it is
# stepped instead as in a resumed route (flow/tile/route_resume.tcl): one
# incremental pass routes what is open, then the repair passes of the
# router's schedule run until no violation is left.
source flow/tile/route_resume.tcl
detailed_route -single_step_dr -output_drc $out/reports/eco_drc.rpt -verbose 1
route_step "eco: incremental route" 7 0 3 1 0 1 0.950 3 1
foreach {row row_args} [route_schedule] {
  if {[detailed_route_num_drvs] == 0} {
    break
  }
  lassign $row_args size offset maze drc marker fixed decay mode
  route_step "eco: row $row" $size $offset $maze $drc $marker $fixed $decay $mode 0
}
drt::step_end
set violations [detailed_route_num_drvs]
write_db $out/9_eco.odb

# Timing after the ECO
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/reports/eco_after.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/reports/eco_after.spef
}
read_constraints constraints/csl_tile_func.sdc
report_checks -path_delay max -group_path_count 20 -digits 1 > $out/reports/eco_paths.txt
report_checks -path_delay min -group_path_count 20 -digits 1 >> $out/reports/eco_paths.txt
puts "eco: done, $violations routing violations, [slack_line]"
