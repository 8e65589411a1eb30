# Flat timing of the whole die
# Run in sta with CORNER set to slow or fast. Both levels' final netlists
# and parasitics are read, every tile as a copy of the routed tile.
source flow/lib.tcl
set corner $::env(CORNER)
set top_dir [expr {[info exists ::env(TOP_DIR)] ? $::env(TOP_DIR) : "build/csl_top"}]
set tile_dir [expr {[info exists ::env(TILE_DIR)] ? $::env(TILE_DIR) : "build/csl_tile"}]
set report_file $top_dir/reports/flat_$corner.txt
file mkdir $top_dir/reports
set failures {}
puts "flat: $corner corner, $top_dir and $tile_dir"

# Cells of every flavour that either level may use, and the macros' views
suppress_message STA 1212
foreach file [liberty_files $corner {R L SL}] {
  read_liberty $file
}
foreach macro {fakeram7_64x256 fakeram_32x46} {
  read_liberty $liberty_dir/$macro.lib
}

# Netlists and parasitics
read_verilog $tile_dir/final.v
read_verilog $top_dir/final.v
link_design csl_top
read_spef $top_dir/final.spef
set tiles [lsort [get_full_name [get_cells u_tile_*]]]
foreach tile $tiles {
  read_spef -path $tile $tile_dir/final.spef
}
puts "flat: linked [llength [get_cells -hierarchical *]] instances, [llength $tiles] tiles"

# Functional constraints with the built tree
set ::clock_tree_built 1
read_sdc constraints/csl_top_func.sdc
set_propagated_clock [all_clocks]

# Slack over the whole die
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set report [open $report_file w]
puts $report [format "%s corner: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner $setup $tns $hold]
close $report
report_checks -path_delay max -group_path_count 10 -digits 1 >> $report_file
report_checks -path_delay min -group_path_count 10 -digits 1 >> $report_file

# Paths across the tile boundary, both ways
report_checks -path_delay max -through [get_pins u_tile_*/*] -group_path_count 10 -digits 1 >> $report_file
report_checks -path_delay min -through [get_pins u_tile_*/*] -group_path_count 10 -digits 1 >> $report_file
if {$corner eq "slow" && $setup < 0} {
  lappend failures [format "setup %.1f ps" $setup]
}
if {$hold < 0} {
  lappend failures [format "hold %.1f ps" $hold]
}

# Each tile's registers against the mean clk arrival at the top's own
# registers, which may differ by 30 ps at most
set limit 30.0
set arrivals [dict get [::clock_arrival::latencies] clk]
set own {}
foreach tile $tiles {
  set inside($tile) {}
}
dict for {pin corners} $arrivals {
  set time [sta::time_sta_ui [lindex [dict values $corners] 0]]
  set name [get_full_name $pin]
  if {[regexp {^(u_tile_\d+)/} $name -> tile]} {
    lappend inside($tile) $time
  } else {
    lappend own $time
  }
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
set top_mean [mean $own]
set report [open $report_file a]
puts $report [format "\nmean clk arrival at the top's %d registers: %.1f ps" [llength $own] $top_mean]
set worst 0.0
foreach tile $tiles {
  set offset [expr {[mean $inside($tile)] - $top_mean}]
  set spread [expr {[tcl::mathfunc::max {*}$inside($tile)] - [tcl::mathfunc::min {*}$inside($tile)]}]
  puts $report [format "%-10s %6d registers, mean %.1f ps, %+.1f ps from the top's, spread %.1f ps" \
    $tile [llength $inside($tile)] [mean $inside($tile)] $offset $spread]
  if {abs($offset) > abs($worst)} {
    set worst $offset
  }
}
close $report
if {abs($worst) > $limit} {
  lappend failures [format "tile registers %+.1f ps from the top's mean" $worst]
}

puts [format "flat: %s corner, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, tile registers at most %+.1f ps from the top's mean" \
  $corner $setup $tns $hold $worst]
puts "flat: report in $report_file"
if {[llength $failures]} {
  puts "flat: FAIL, [join $failures {; }]"
  exit 1
}
puts "flat: PASS"
exit 0
