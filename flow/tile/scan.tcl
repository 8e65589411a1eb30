# Tile scan chains
source flow/load.tcl
set out build/csl_tile
file mkdir $out/reports
open_stage $out/4_place.odb slow constraints/csl_tile_func.sdc
set_dont_use $dont_use_cells

# Legalise with a free site beside every cell
set_placement_padding -global -left 1 -right 1
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts "scan: reading $out/4_place.odb, [llength [$block getInsts]] cells"

# Scan twin of each flop size. SDFH gives QN = !(SE ? SI : D), the same
# polarity as DFFHQN, so a swap needs no change to the logic.
set twins {}
foreach drive {1 2 3} {
  set plain [$db findMaster DFFHQNx${drive}$cell_suffix]
  set scan [$db findMaster SDFHx${drive}$cell_suffix]
  dict set twins [$plain getName] $scan
}

# Replace every flop by its twin in the same place, with the same name
set scan_en [$block findNet scan_en]
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match DFF* $master]} {
    continue
  }
  if {![dict exists $twins $master]} {
    error "scan: $master ([$inst getName]) has no scan twin"
  }
  set name [$inst getName]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [dict get $twins $master] $name]
  $twin setOrient $orient
  $twin setLocation $x $y
  $twin setPlacementStatus PLACED
  dict for {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SE] connect $scan_en
  lappend flops $twin
}
set flop_count [llength $flops]
puts "scan: $flop_count flops replaced by scan flops"

# Place a buffer beside a port, in the core. An input's buffer takes over
# the port's loads; an output's buffer is driven from the given net.
set port_buffer BUFx4f$cell_suffix
proc port_buffer {port_name {driven_net ""}} {
  global block db port_buffer
  set bterm [$block findBTerm $port_name]
  set port_net [$bterm getNet]
  set base [string map {[ _ ] ""} $port_name]
  set buffer [odb::dbInst_create $block [$db findMaster $port_buffer] ${base}_buffer]
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  if {[$bterm getIoType] eq "INPUT"} {
    set inner [odb::dbNet_create $block ${base}_buffered]
    foreach iterm [$port_net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $inner
    return $inner
  }
  [$buffer findITerm A] connect $driven_net
  [$buffer findITerm Y] connect $port_net
  return $driven_net
}

# Buffer the scan enable, which the placement left bare under case analysis
port_buffer scan_en

# Cut the ties that held the chain outputs low
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    foreach iterm [[$bterm getNet] getITerms] {
      set tie [$iterm getInst]
      odb::dbInst_destroy $tie
    }
  }
}

# Split the flops by height into one band per chain, the first bands one
# flop longer where the count does not divide
set chains 16
set located {}
foreach flop $flops {
  set box [$flop getBBox]
  lappend located [list [expr {([$box yMin] + [$box yMax]) / 2}] [expr {([$box xMin] + [$box xMax]) / 2}] $flop]
}
set located [lsort -integer -index 0 $located]
set base [expr {$flop_count / $chains}]
set longer [expr {$flop_count % $chains}]

# Order each band as a loop that starts and ends at the east edge, where
# the scan ports are: west along the lower half, back east along the upper
set chain_file [open $out/reports/scan_chains.txt w]
puts $chain_file "# chain length first last"
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$base + ($chain < $longer)}]
  set band [lrange $located $start [expr {$start + $length - 1}]]
  incr start $length
  set half [expr {$length / 2}]
  set outbound [lsort -integer -decreasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set inbound [lsort -integer -increasing -index 1 [lrange $band $half end]]
  set order {}
  foreach entry [concat $outbound $inbound] {
    lappend order [lindex $entry 2]
  }

  # Stitch: port buffer, each QN to the next SI, the last QN to the output buffer
  set previous [port_buffer scan_in\[$chain\]]
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  port_buffer scan_out\[$chain\] $previous

  puts $chain_file "$chain $length [[lindex $order 0] getName] [[lindex $order end] getName]"
  puts "scan: chain $chain, $length flops"
}
close $chain_file

# Every flop in exactly one chain
set stitched 0
foreach flop $flops {
  if {[[$flop findITerm SI] getNet] ne "NULL"} {
    incr stitched
  }
}
if {$stitched != $flop_count} {
  error "scan: [expr {$flop_count - $stitched}] flops left out of the chains"
}

# Buffer the scan enable tree and the long chain links. The enable is freed
# from case analysis here only, so that repair sees its loads.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
set_max_fanout 24 [current_design]
repair_design
connect_supply

# Legalise around the wider scan flops
detailed_placement
optimize_mirroring
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
write_db $out/5_scan.odb
write_verilog $out/5_scan.v

# Summary at the slow corner, in functional mode
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
set wns [expr {min(0.0, [sta::time_sta_ui [sta::worst_slack_cmd max]])}]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set core [$block getCoreArea]
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
}
set utilisation [expr {100 * $cell_area / ([$core dx] * double([$core dy]))}]
puts [format "scan: done, %d cells, %d flops in %d chains of %d to %d, utilisation %.1f%%, WNS %.1f ps, TNS %.1f ps" \
  [llength [$block getInsts]] $flop_count $chains $base [expr {$base + ($longer > 0)}] $utilisation $wns $tns]
