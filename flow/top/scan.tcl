# Greenfinch-CSL top scan chains
source flow/top/stage.tcl
read_views slow
read_db $out/4_place.odb
read_constraints constraints/csl_top_func.sdc
set_parasitics
set_dont_use $dont_use_cells
set db [ord::get_db]
set block [ord::get_db_block]
puts "scan: reading $out/4_place.odb, [llength [$block getInsts]] instances"

# Register clock domain of every flop, before the swap changes the cells
set register_flops {}
foreach cell [all_registers -clock aclk -cells] {
  dict set register_flops [[sta::sta_to_db_inst $cell] getName] 1
}

# Scan twin of each flop size and flavour. SDFH gives QN = !(SE ? SI : D),
# the polarity of DFFHQN, so the swap leaves the logic as it is.
set twins {}
foreach flavour $vt_flavours {
  foreach drive {1 2 3} {
    set plain [$db findMaster DFFHQNx${drive}_ASAP7_75t_$flavour]
    set scan [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    dict set twins [$plain getName] $scan
  }
}

# Buffer the scan enable, which placement left bare under case analysis
set port_buffer BUFx4f$cell_suffix
set scan_enable [buffer_input scan_en $port_buffer]

# Replace every flop by its twin in the same place, under the same name
set clock_flops {}
set aclk_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match DFF* $master]} continue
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
  [$twin findITerm SE] connect $scan_enable
  set box [$twin getBBox]
  set entry [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $twin]
  if {[dict exists $register_flops $name]} {
    lappend aclk_flops $entry
  } else {
    lappend clock_flops $entry
  }
}
set flop_count [expr {[llength $clock_flops] + [llength $aclk_flops]}]
puts "scan: $flop_count flops replaced, [llength $clock_flops] on clk and [llength $aclk_flops] on aclk"

# The scan input ports drive nothing yet, and the outputs share a tie cell
# with other constant ports; give each port a buffer of its own
proc chain_input {port_name} {
  global block port_buffer
  set net [[$block findBTerm $port_name] getNet]
  if {$net eq "NULL"} {
    return [buffer_input $port_name $port_buffer]
  }
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  return [buffer_input $port_name $port_buffer]
}
proc chain_output {port_name driven_net} {
  global block db port_buffer
  set bterm [$block findBTerm $port_name]
  set tied [$bterm getNet]
  $bterm disconnect
  set port_net [odb::dbNet_create $block $port_name]
  $bterm connect $port_net
  set buffer [odb::dbInst_create $block [$db findMaster $port_buffer] [string map {[ _ ] ""} $port_name]_buffer]
  place_beside_pin $buffer $bterm
  [$buffer findITerm A] connect $driven_net
  [$buffer findITerm Y] connect $port_net

  # Remove the tie cell once nothing is left on its net
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
    set tie [[lindex [$tied getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tied
    }
  }
}

# Chain lengths, the first chains one flop longer where the count does not divide
set chains 8
set base [expr {$flop_count / $chains}]
set longer [expr {$flop_count % $chains}]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend lengths [expr {$base + ($chain < $longer)}]
}

# Each chain takes an equal share of the aclk flops, which sit at the north
# end beside the scan ports, and fills up with clk flops from a strip of the
# die. Every chain then changes clock domain once, from clk to aclk, and
# that change is an ordinary shift path. Both clocks come from one source
# and are timed together, so no lockup latch is needed.
set aclk_flops [lsort -integer -index 0 $aclk_flops]
set clock_flops [lsort -integer -index 0 $clock_flops]
set aclk_base [expr {[llength $aclk_flops] / $chains}]
set aclk_longer [expr {[llength $aclk_flops] % $chains}]

# Order each strip as a loop from the north end: south along its west half,
# back north along its east half, then through its aclk flops
set chain_file [open $out/reports/scan_chains.txt w]
puts $chain_file "# chain length clk aclk first last"
set clock_start 0
set aclk_start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set aclk_count [expr {$aclk_base + ($chain < $aclk_longer)}]
  set clock_count [expr {[lindex $lengths $chain] - $aclk_count}]
  set strip [lrange $clock_flops $clock_start [expr {$clock_start + $clock_count - 1}]]
  set tail [lrange $aclk_flops $aclk_start [expr {$aclk_start + $aclk_count - 1}]]
  incr clock_start $clock_count
  incr aclk_start $aclk_count

  set half [expr {$clock_count / 2}]
  set southward [lsort -integer -decreasing -index 1 [lrange $strip 0 [expr {$half - 1}]]]
  set northward [lsort -integer -increasing -index 1 [lrange $strip $half end]]
  set order {}
  foreach entry [concat $southward $northward $tail] {
    lappend order [lindex $entry 2]
  }

  # Stitch: port buffer, each QN to the next SI, the last QN to the output buffer
  set previous [chain_input scan_in\[$chain\]]
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  chain_output scan_out\[$chain\] $previous

  puts $chain_file "$chain [llength $order] $clock_count $aclk_count [[lindex $order 0] getName] [[lindex $order end] getName]"
  puts "scan: chain $chain, [llength $order] flops, $clock_count on clk then $aclk_count on aclk"
}
close $chain_file

# Every flop in exactly one chain
set stitched 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] ne "NULL"} {
    incr stitched
  }
}
if {$stitched != $flop_count} {
  error "scan: [expr {$flop_count - $stitched}] flops left out of the chains"
}

# Buffer the enable tree and the long chain links. The enable is freed from
# case analysis here only, so that repair sees its loads.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
connect_supply

# Legalise around the wider scan flops
detailed_placement
optimize_mirroring
check_placement -verbose
write_db $out/5_scan.odb
write_verilog $out/5_scan.v

# Summary at the slow corner, in functional mode
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
set wns [expr {min(0.0, [sta::time_sta_ui [sta::worst_slack_cmd max]])}]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
puts [format "scan: done, %d instances, %d flops in %d chains of %d to %d, WNS %.1f ps, TNS %.1f ps" \
  [llength [$block getInsts]] $flop_count $chains $base [expr {$base + ($longer > 0)}] $wns $tns]
