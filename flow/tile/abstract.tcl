# Tile views for the top
source flow/load.tcl
set out build/csl_tile
set corner $::env(CORNER)
set tag [string tolower [dict get $corner_tags $corner]]
puts "abstract: $corner corner from $out/4_place.odb"

# Read the placed tile with the clock port undriven
set timing_view 1
open_stage $out/4_place.odb $corner constraints/csl_tile_func.sdc
estimate_parasitics -placement

# The top applies its own derates and clock uncertainty to the view's arcs,
# so leave them out of the view
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]

# Timing model; the clock is still ideal, so the view has no insertion delay
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name csl_tile_$tag -cell_name csl_tile $out/csl_tile_$tag.lib
puts "abstract: wrote $out/csl_tile_$tag.lib"

# Abstract LEF, once, from the slow run
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/csl_tile.lef
  puts "abstract: wrote $out/csl_tile.lef"
}
