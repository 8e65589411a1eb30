# Tile views for the top
source flow/load.tcl
set out build/csl_tile
set corner $::env(CORNER)
set tag [string tolower [dict get $corner_tags $corner]]

# Read the routed tile with its parasitics, or the placed or unplaced tile
# for checks that must not wait for routing
set source [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "final"}]
if {$source eq "place"} {
  set database $out/4_place.odb
} elseif {$source eq "pdn"} {
  set database $out/3_pdn.odb
} else {
  set database $out/final.odb
}
puts "abstract: $corner corner from $database"

# Read the layout with the clock port undriven, since write_timing_model
# adds the clock driver's delay to every arc
set timing_view 1
read_corner $corner
read_db $database
if {$database eq "$out/final.odb"} {
  # The port budgets pick their reference register from the extracted
  # tree, and the SDC's output loads need the parasitics read once more
  set ::clock_tree_built 1
  read_spef $out/final.spef
  read_constraints constraints/csl_tile_func.sdc
  read_spef $out/final.spef
} elseif {$database eq "$out/4_place.odb"} {
  read_constraints constraints/csl_tile_func.sdc
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
} else {
  # Time the unplaced tile without wires
  read_constraints constraints/csl_tile_func.sdc
}

# Slack of the corner with the tile's own derates and uncertainty
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]

# The top applies its own derates and clock uncertainty to the view's arcs,
# so leave them out of the view
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]

# Insertion delay of the corner, by which the top drives the clock pin early
set insertion [mean_clock_arrival clk]

write_timing_model -library_name csl_tile_$tag -cell_name csl_tile $out/csl_tile_$tag.lib
puts "abstract: wrote $out/csl_tile_$tag.lib"

# Abstract LEF, once, from the slow run
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/csl_tile.lef
  puts "abstract: wrote $out/csl_tile.lef"
}
puts [format "abstract: done, %s corner, clock insertion %.1f ps, setup WNS %.1f ps, hold WNS %.1f ps" \
  $corner $insertion [expr {min(0.0, $setup)}] [expr {min(0.0, $hold)}]]
