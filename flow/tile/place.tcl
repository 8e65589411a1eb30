# Tile placement
source flow/load.tcl
set out build/csl_tile
file mkdir $out/reports
open_stage $out/3_pdn.odb slow constraints/csl_tile_func.sdc
set_dont_use $dont_use_cells

# Legalise with a free site on each side of every cell. Without it the
# detailed router met 21,000 end-of-line keep-outs on M2 between the pins
# of abutting cells in its first pass.
set_placement_padding -global -left 1 -right 1
set block [ord::get_db_block]
puts "place: reading $out/3_pdn.odb, [llength [$block getInsts]] cells"

# Check the constraints: every endpoint timed, every register clocked
utl::teeStringBegin
set clean [check_setup -verbose]
set problems [utl::teeStringEnd]
if {!$clean || [string trim $problems] ne ""} {
  error "place: check_setup found unconstrained or unclocked objects"
}

# Drop the synthesis buffers and put a buffer behind every port
remove_buffers
buffer_ports

# Spread cells evenly: a target density a little above the padded
# utilisation. At a fixed 0.64 the placer packed the logic into the middle
# of the tile, which the scan flops, the clock tree and the hold buffers
# then filled to over 80% of the routing there.
set padded_area 0.0
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set padding [expr {[$master getType] eq "CORE" ? 2 * $site_width : 0}]
  set padded_area [expr {$padded_area + ([$master getWidth] + $padding) * double([$master getHeight])}]
}
set core [$block getCoreArea]
set density [expr {$padded_area / ([$core dx] * double([$core dy])) + 0.06}]
puts [format "place: target density %.3f" $density]

# Inflate cells where the placer's routing estimate is over its target
utl::teeStringBegin
global_placement -timing_driven -routability_driven -density $density -pad_left 1 -pad_right 1
set placer [utl::teeStringEnd]
set overflow [lindex [regexp -all -inline -line {^\s*\d+\s*\|\s*([0-9.]+)\s*\|} $placer] end]
estimate_parasitics -placement

# Repair slew, capacitance and fanout. The flow alone limits fanout to 24:
# nets of over 200 pins were left after the clock tree, each a hot spot
# for the detailed router.
set_max_fanout 24 [current_design]
repair_design
connect_supply

# Legalise
detailed_placement
optimize_mirroring
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
estimate_parasitics -placement
write_db $out/4_place.odb

# Report timing at the slow corner
report_wns -digits 1 > $out/reports/place_paths.txt
report_tns -digits 1 >> $out/reports/place_paths.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
  -digits 1 >> $out/reports/place_paths.txt
set wns [sta::worst_slack_cmd max]
set wns [expr {min(0.0, [sta::time_sta_ui $wns])}]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]

# Worst paths for the RTL: one line for each pair of start and end
# registers, bit indices folded, with the endpoints that miss and the
# deepest path in cells
proc register_group {pin} {
  set name [get_full_name $pin]
  regsub {/[^/]+$} $name {} name
  regsub {\$_\w+$} $name {} name
  regsub -all {\[\d+\]} $name {[*]} name
  return $name
}
set groups {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -sort_by_slack] {
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {![get_property $pin is_port]} {
      lappend cells [file dirname [get_full_name $pin]]
    }
  }
  set depth [expr {max(0, [llength [lsort -unique $cells]] - 2)}]
  set slack [get_property $path_end slack]
  set key [list [register_group [get_property $path_end startpoint]] [register_group [get_property $path_end endpoint]]]
  if {[dict exists $groups $key]} {
    lassign [dict get $groups $key] worst missing deepest
    dict set groups $key [list $worst [expr {$missing + ($slack < 0)}] [expr {max($deepest, $depth)}]]
  } else {
    dict set groups $key [list $slack [expr {$slack < 0}] $depth]
  }
}
set rows {}
dict for {key value} $groups {
  lappend rows [concat $value $key]
}
set summary [open $out/reports/place_worst_paths.txt w]
puts $summary [format "%-9s %-8s %-6s %s" slack missing depth "start -> end"]
foreach row [lrange [lsort -real -index 0 $rows] 0 19] {
  lassign $row slack missing depth start end
  puts $summary [format "%-9.1f %-8d %-6d %s -> %s" $slack $missing $depth $start $end]
}
close $summary

# Utilisation of the core by cells and taps
set core [$block getCoreArea]
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
}
set utilisation [expr {100 * $cell_area / ([$core dx] * double([$core dy]))}]
puts [format "place: done, %d cells, utilisation %.1f%%, overflow %.3f, WNS %.1f ps, TNS %.1f ps (target -42 ps: %s)" \
  [llength [$block getInsts]] $utilisation $overflow $wns $tns [expr {$wns >= -42 ? "met" : "missed"}]]
