# Top views for the chip
source flow/top/views.tcl
set corner $::env(CORNER)
set tag [string tolower [dict get $corner_tags $corner]]

# Read the routed top with its parasitics, or the placed top to try the
# views before routing
if {[info exists ::env(VIEW_SOURCE)] && $::env(VIEW_SOURCE) eq "place"} {
  set database $out/4_place.odb
} else {
  set database $out/final.odb
}
puts "abstract: $corner corner from $database"
read_views $corner
read_db $database

# Leave the clock ports undriven, since write_timing_model adds the clock
# driver's delay to every arc. The common constraints drive every input,
# so their set_driving_cell is read here with the clock ports taken out.
rename set_driving_cell set_driving_cell_of_sdc
proc set_driving_cell {args} {
  set ports {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] ni {clk aclk}} {
      lappend ports $port
    }
  }
  set_driving_cell_of_sdc {*}[lrange $args 0 end-1] $ports
}
if {$database eq "$out/final.odb"} {
  # The port budgets pick their reference register from the extracted
  # tree, and the SDC's output loads need the parasitics read once more
  set ::clock_tree_built 1
  read_spef $out/final.spef
  read_constraints constraints/csl_top_func.sdc
  read_spef $out/final.spef
} else {
  read_constraints constraints/csl_top_func.sdc
  set_parasitics
  estimate_parasitics -placement
}

# Restore the timer's own command
rename set_driving_cell {}
rename set_driving_cell_of_sdc set_driving_cell

# Slack of the corner with the top's own derates and uncertainty
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]

# The chip applies its own derates and clock uncertainty to the view's
# arcs, so leave them out of the view
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]

write_timing_model -library_name csl_top_$tag -cell_name csl_top $out/csl_top_$tag.lib
puts "abstract: wrote $out/csl_top_$tag.lib"

# Abstract LEF, once, from the slow run
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/csl_top.lef
  puts "abstract: wrote $out/csl_top.lef"
}
puts [format "abstract: done, %s corner, clock insertion %.1f ps (clk) and %.1f ps (aclk), setup WNS %.1f ps, hold WNS %.1f ps" \
  $corner [mean_clock_arrival clk] [mean_clock_arrival aclk] [expr {min(0.0, $setup)}] [expr {min(0.0, $hold)}]]
