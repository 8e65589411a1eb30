# Greenfinch-CSL top clock tree
source flow/top/stage.tcl
read_both_corners
read_db $out/5_scan.odb
read_constraints constraints/csl_top_func.sdc
set_parasitics
set_dont_use $dont_use_cells
set db [ord::get_db]
set block [ord::get_db_block]
puts "cts: reading $out/5_scan.odb, [llength [$block getInsts]] instances"

# Centre of a box, and the clock arrival at a pin midway between early
# and late, in ps
proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc pin_arrival {pin clock corner} {
  set vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
  set arrivals [::clock_arrival::at_vertex $vertex rise]
  return [sta::time_sta_ui [dict get $arrivals $clock $corner]]
}

# Clock buffers of the low threshold flavour. The tiles' registers sit about
# 390 ps behind the tile's clock pin, and the top's registers must be
# clocked with them, so the trunk's speed sets the whole die's insertion.
set clock_suffix _ASAP7_75t_L

# Take the banks, list macros and tiles off the clock before the tree is
# built. The tree builder would put them on one macro tree of their own,
# clocked well apart from the registers that they exchange data with.
set macro_clocks {}
set tile_clocks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni [list $bank_master $list_master $tile_master]} continue
  set iterm [$inst findITerm clk]
  if {[$iterm getNet] eq "NULL"} {
    error "cts: [$inst getName] has no clock"
  }
  $iterm disconnect
  if {$master eq $tile_master} {
    lappend tile_clocks $iterm
  } else {
    lappend macro_clocks $iterm
  }
}
puts "cts: [llength $macro_clocks] macro and [llength $tile_clocks] tile clock pins taken off the clock"

# Estimate clock wires as M5, where the trunks run; the platform's default
# clock RC overstates the insertion delay
set_wire_rc -clock -layer M5

# Registers more than two channels outside the spine (the wave_taken flops at
# the dispatch pins and the counter stage beside them) get a tree of their
# own for each die half. In a group with the spine's registers, such a flop
# set that group's depth and, through the balancing below, the whole die's
# insertion (943 ps).
set spine_west {}
set spine_east {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} continue
  lappend spine_west [[$inst getBBox] xMin]
  lappend spine_east [[$inst getBBox] xMax]
}
set spine_margin [expr {2 * [ord::microns_to_dbu 9.936]}]
set spine_west [expr {[tcl::mathfunc::min {*}$spine_west] - $spine_margin}]
set spine_east [expr {[tcl::mathfunc::max {*}$spine_east] + $spine_margin}]
set die_middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]

# Split the spine's clk registers into sixteen groups of equal count, four
# columns by four rows, each with a root buffer and a tree of its own. One
# tree over the whole die clocked the dense L2 registers at the south edge
# about 120 ps after the others; the groups are balanced after their trees
# are built.
set clk_net [[$block findBTerm clk] getNet]
set sinks {}
set far_sinks {west {} east {}}
foreach iterm [$clk_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set sink [concat [centre [[$iterm getInst] getBBox]] [list $iterm]]
  set x [lindex $sink 0]
  if {$x < $spine_west || $x > $spine_east} {
    dict lappend far_sinks [expr {$x < $die_middle ? "west" : "east"}] $sink
  } else {
    lappend sinks $sink
  }
}
set group_cell [$db findMaster BUFx16f$clock_suffix]
set group_of {}
set group_roots {}
set group_nets {}

# Root buffer of a group at a point, driving the group's pins
proc make_group {name members x y} {
  global block group_cell clk_net group_of
  set buffer [odb::dbInst_create $block $group_cell $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  [$buffer findITerm A] connect $clk_net
  [$buffer findITerm Y] connect $net
  foreach sink $members {
    set iterm [lindex $sink 2]
    $iterm disconnect
    $iterm connect $net
    dict set group_of [[$iterm getInst] getName] $name
  }
  return [$buffer findITerm A]
}

set columns 4
set rows 4
set column_size [expr {int(ceil([llength $sinks] / double($columns)))}]
set sorted [lsort -integer -index 0 $sinks]
for {set column 0} {$column < $columns} {incr column} {
  set slice [lsort -integer -index 1 [lrange $sorted [expr {$column * $column_size}] [expr {($column + 1) * $column_size - 1}]]]
  set row_size [expr {int(ceil([llength $slice] / double($rows)))}]
  for {set row 0} {$row < $rows} {incr row} {
    set members [lrange $slice [expr {$row * $row_size}] [expr {($row + 1) * $row_size - 1}]]
    if {![llength $members]} continue
    set name clk_group_[llength $group_roots]
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $members {lindex $sink 0}]] / double([llength $members]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $members {lindex $sink 1}]] / double([llength $members]))}]
    lappend group_roots [make_group $name $members $x $y]
    lappend group_nets $name
  }
}

# Far groups: the root stands in the tile channel at the spine's edge, level
# with the group's registers, and joins the other roots on the register branch
set far_roots {}
set bank_west [expr {$spine_west + $spine_margin}]
set bank_east [expr {$spine_east - $spine_margin}]
set half_channel [expr {$spine_margin / 4}]
dict for {side members} $far_sinks {
  if {![llength $members]} continue
  set x [expr {$side eq "west" ? $bank_west - $half_channel : $bank_east + $half_channel}]
  set y [expr {round([tcl::mathop::+ {*}[lmap sink $members {lindex $sink 1}]] / double([llength $members]))}]
  set name clk_far_$side
  lappend far_roots [make_group $name $members $x $y]
  lappend group_nets $name
}
puts "cts: [dict size $group_of] clk registers in [llength $group_roots] spine groups and [llength $far_roots] far groups ([llength [dict get $far_sinks west]] west, [llength [dict get $far_sinks east]] east)"

# Trees of the groups and of aclk
set clock_buffers {}
foreach size {4 8 12} {
  lappend clock_buffers BUFx${size}$clock_suffix
}
clock_tree_synthesis -clk_nets [concat $group_nets [[[$block findBTerm aclk] getNet] getName]] \
  -buf_list $clock_buffers -root_buf BUFx16f$clock_suffix \
  -sink_clustering_enable -balance_levels -repair_clock_nets

# Take out the repeaters that the tree builder put on the clk net in front
# of the group roots. The branches below replace that net, and the
# repeaters left on it loaded the trunk with 146 fF (674 ps at its end).
set group_insts [lmap root [concat $group_roots $far_roots] {$root getInst}]

# The tree builder's wire repair may clone a group's root buffer (named
# clone_N_ROOT) to split a long wire below it, and hang the clone behind
# repeaters on the clk net. On the 830 um die a far group reaches from the
# spine's edge to the dispatch pins at the die's edge. A clone is a root of
# the same group: it joins the register branch and its group's delays.
set root_names {}
foreach root [concat $group_roots $far_roots] {
  dict set root_names [[$root getInst] getName] 1
}
set clone_roots {}
foreach inst [$block getInsts] {
  if {[regexp {^clone_[0-9]+_(.+)$} [$inst getName] -> base] && [dict exists $root_names $base]} {
    dict lappend clone_roots $base [$inst findITerm A]
    lappend group_insts $inst
  }
}
puts "cts: [llength [concat {*}[dict values $clone_roots]]] cloned group roots"
proc strip_repeaters {net} {
  global block group_insts
  set removed 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [lsearch -exact $group_insts $inst] >= 0} continue
    if {![string match BUF* [[$inst getMaster] getName]]} {
      error "cts: [$inst getName] on the clk net is neither a group root nor a repeater"
    }
    set output [[$inst findITerm Y] getNet]
    incr removed [strip_repeaters $output]
    foreach load [$output getITerms] {
      if {[$load isInputSignal]} {
        $load disconnect
        $load connect $net
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
  return $removed
}
puts "cts: [strip_repeaters $clk_net] repeaters taken off the clk net"
estimate_parasitics -placement
detailed_placement

# Balanced binary tree of equal buffers, each at the centre of the pins
# below it, so that every pin sees the same delay; the first buffer is its
# root. A hop longer than 100 um gets repeaters spaced evenly along it.
set branch_cell [$db findMaster BUFx16f$clock_suffix]
set hop [ord::microns_to_dbu 100.0]
proc build_branch {net sinks prefix from_x from_y} {
  global block branch_cell branch_count hop
  set x [expr {round([tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 0}]] / double([llength $sinks]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / double([llength $sinks]))}]
  set steps [expr {int(ceil((abs($x - $from_x) + abs($y - $from_y)) / double($hop)))}]
  for {set step 1} {$step < $steps} {incr step} {
    set name $prefix[incr branch_count($prefix)]
    set repeater [odb::dbInst_create $block $branch_cell $name]
    set output [odb::dbNet_create $block $name]
    $repeater setLocation [expr {$from_x + ($x - $from_x) * $step / $steps}] [expr {$from_y + ($y - $from_y) * $step / $steps}]
    $repeater setPlacementStatus PLACED
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $output
    set net $output
  }
  set name $prefix[incr branch_count($prefix)]
  set buffer [odb::dbInst_create $block $branch_cell $name]
  set output [odb::dbNet_create $block $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  if {[llength $sinks] <= 2} {
    foreach sink $sinks {
      [lindex $sink 2] disconnect
      [lindex $sink 2] connect $output
    }
    return [$buffer findITerm A]
  }

  # Split across the longer side of the pins' spread
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  build_branch $output [lrange $sorted 0 [expr {$half - 1}]] $prefix $x $y
  build_branch $output [lrange $sorted $half end] $prefix $x $y
  return [$buffer findITerm A]
}

# A trunk buffer at the clk pin drives a branch to the groups' roots and
# a branch to the tiles' clock pins
set clk_pin [centre [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]]
set trunk [buffer_input clk BUFx24$clock_suffix]
set group_sinks [lmap root [concat $group_roots $far_roots {*}[dict values $clone_roots]] {concat [centre [[$root getInst] getBBox]] [list $root]}]
set register_root [build_branch $trunk $group_sinks clk_register_branch_ {*}$clk_pin]

# The tiles' branch is a chain up the centre of the spine with a buffer
# level with each tile row. Each drives the next and a tap beside each of
# its row's two tile clock pins (25 fF each), so that the long wires across
# the spine carry no pin load. The tiles' registers must be clocked at the
# registers' mean, and the tile's own insertion delay puts them about
# 390 ps after the pin, so the pins must be reached early.
set tile_pins [lsort -integer -index 1 [lmap iterm $tile_clocks {concat [centre [$iterm getBBox]] [list $iterm]}]]
set tile_height [[$db findMaster $tile_master] getHeight]
set tile_rows {}
foreach pin $tile_pins {
  set row [expr {int(([lindex $pin 1] - [lindex $tile_pins 0 1]) / $tile_height)}]
  dict lappend tile_rows clk_tile_row_$row $pin
}
set chain_cell [$db findMaster BUFx24$clock_suffix]
set tap_cell [$db findMaster BUFx16f$clock_suffix]
proc place_buffer {master name x y input} {
  global block
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  return $buffer
}
set net $trunk
set tile_root ""
set tile_taps {}
dict for {row pins} $tile_rows {
  set y [expr {round([tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 1}]] / double([llength $pins]))}]
  set chain [place_buffer $chain_cell [string map {row chain} $row] [lindex $clk_pin 0] $y $net]
  set net [[$chain findITerm Y] getNet]
  if {$tile_root eq ""} {
    set tile_root [$chain findITerm A]
  }
  foreach pin $pins {
    set iterm [lindex $pin 2]
    set tap [place_buffer $tap_cell [string map {row tap} $row]_[[$iterm getInst] getName] \
      [lindex $pin 0] [lindex $pin 1] $net]
    $iterm disconnect
    $iterm connect [[$tap findITerm Y] getNet]
    dict lappend tile_taps $row [$tap findITerm A]
  }
}
puts "cts: trunk with a branch of $branch_count(clk_register_branch_) buffers to the groups and a chain of [dict size $tile_rows] to the tile rows"

# Legalise the branches before they are timed
estimate_parasitics -placement
detailed_placement
set_propagated_clock [all_clocks]

# Delay buffers in front of a pin, placed at the start of its branch
set delay_cell BUFx4$cell_suffix
set delay_buffers 0
proc add_delay {iterm count prefix {cell ""}} {
  global delay_cell delay_buffers
  if {$cell eq ""} {
    set cell $delay_cell
  }
  set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lassign [centre [$iterm getBBox]] x y
  } else {
    lassign [centre [[$iterm getInst] getBBox]] x y
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  for {set index 0} {$index < $count} {incr index} {
    set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
    insert_buffer -buffer_cell $cell -net $net -load_pins [get_pins $pin] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name $prefix$delay_buffers -net_name $prefix$delay_buffers
    incr delay_buffers
  }
}

# Mean clock arrival of each group at a corner, in ps
proc group_means {corner} {
  global group_of
  estimate_parasitics -placement
  set sums {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set name [[sta::sta_to_db_inst [$pin instance]] getName]
    if {![dict exists $group_of $name]} continue
    dict lappend sums [dict get $group_of $name] [sta::time_sta_ui [dict get $corners $corner]]
  }
  return [dict map {group times} $sums {expr {[tcl::mathop::+ {*}$times] / [llength $times]}}]
}

# Delay branches to the latest of them at the slow corner by whole delay
# buffers of the flavour of the branches, so that they stay balanced at the
# fast corner. Branches maps a name to the pins that its buffers go in front
# of, and measure gives each name's arrival in ps. The target stays that of
# the first measure, and a count is rounded up only past two thirds of a
# step, so that an overshoot cannot raise the target round after round.
proc balance_branches {branches measure prefix cell} {
  set means [{*}$measure]
  set target [tcl::mathfunc::max {*}[dict values $means]]
  set steps {}
  for {set round 0} {$round < 4} {incr round} {
    set added {}
    dict for {name pins} $branches {
      set lag [expr {$target - [dict get $means $name]}]
      set step [expr {[dict exists $steps $name] ? [dict get $steps $name] : 36.0}]
      set count [expr {int(floor(($lag + $step / 3) / $step))}]
      if {$count <= 0} continue
      foreach pin $pins {
        add_delay $pin $count ${name}_delay_ $cell
      }
      dict set added $name $count
    }
    set after [{*}$measure]
    puts [format "cts: %s from %.1f to %.1f ps at the slow corner, target %.1f ps, %d delayed" $prefix \
      [tcl::mathfunc::min {*}[dict values $after]] [tcl::mathfunc::max {*}[dict values $after]] $target [dict size $added]]
    if {![dict size $added]} break
    dict for {name count} $added {
      dict set steps $name [expr {max(5.0, ([dict get $after $name] - [dict get $means $name]) / $count)}]
    }
    set means $after
  }
  return $means
}

# Groups, the far ones included
set group_branches {}
foreach root [concat $group_roots $far_roots] {
  set name [[$root getInst] getName]
  dict set group_branches $name [list $root]
  if {[dict exists $clone_roots $name]} {
    dict lappend group_branches $name {*}[dict get $clone_roots $name]
  }
}
set means [balance_branches $group_branches {group_means slow} groups BUFx4$clock_suffix]
puts "cts: far groups [join [lmap {group mean} [dict filter $means key clk_far_*] {format "%s %.1f ps" $group $mean}] ", "]"

# Tile rows, to the latest row
proc row_arrivals {corner} {
  global tile_rows
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set arrivals {}
  dict for {row pins} $tile_rows {
    set times [lmap pin $pins {pin_arrival [[[lindex $pin 2] getInst] getName]/clk clk $corner}]
    dict set arrivals $row [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return $arrivals
}
balance_branches $tile_taps {row_arrivals slow} "tile rows" BUFx4$clock_suffix

# Hang each bank and list macro on a buffer of its own beside its clock
# pin, fed from the same net as a leaf buffer of the clk tree: of the leaves
# within 40 um of the nearest one, the one whose arrival is closest to the
# registers' mean. Put straight on a leaf's output, several macros shared
# one leaf and were clocked up to 280 ps after the registers.
set clk_registers {}
foreach cell [all_registers -clock clk -cells] {
  dict set clk_registers [[sta::sta_to_db_inst $cell] getName] 1
}
set leaves {}
foreach inst [$block getInsts] {
  if {![dict exists $clk_registers [$inst getName]] || [[$inst getMaster] isBlock]} continue
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    dict set leaves [[$driver getInst] getName] [$driver getInst]
  }
}
estimate_parasitics -placement
set register_mean [mean_clock_arrival clk slow]
set leaf_offsets {}
foreach {name leaf} $leaves {
  dict set leaf_offsets $name [expr {abs([pin_arrival $name/Y clk slow] - $register_mean)}]
}
set reach [expr {40 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
set macro_buffers 0
foreach iterm $macro_clocks {
  lassign [centre [$iterm getBBox]] x y
  set distances {}
  foreach {name leaf} $leaves {
    lassign [centre [$leaf getBBox]] leaf_x leaf_y
    lappend distances [list [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}] $name]
  }
  set distances [lsort -integer -index 0 $distances]
  set limit [expr {[lindex $distances 0 0] + $reach}]
  set chosen [lindex $distances 0 1]
  foreach entry $distances {
    lassign $entry distance name
    if {$distance > $limit} break
    if {[dict get $leaf_offsets $name] < [dict get $leaf_offsets $chosen]} {
      set chosen $name
    }
  }
  set leaf [dict get $leaves $chosen]
  set name clk_macro_[incr macro_buffers]
  set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
  place_beside_point $buffer $x $y
  set net [odb::dbNet_create $block $name]
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
}
puts [format "cts: %d macro clock pins on buffers beside leaves of %d, mean register arrival %.1f ps" \
  [llength $macro_clocks] [dict size $leaves] $register_mean]

# Tile insertion delay from its Liberty view: the midpoint of the shortest
# and longest clock path to its registers. A view without a tree gives 0.
proc tile_insertion {corner} {
  set paths [tile_clock_paths $corner]
  if {[dict get $paths min] <= 0} {
    return 0.0
  }
  return [expr {([dict get $paths min] + [dict get $paths max]) / 2.0}]
}
foreach corner {slow fast} {
  set insertion($corner) [tile_insertion $corner]
}

# Offsets at a corner: the tiles' registers and the aclk registers against
# the mean clk register, positive where they are early
proc offsets {corner} {
  global insertion tile_clocks
  estimate_parasitics -placement
  set mean [mean_clock_arrival clk $corner]
  set tiles 0.0
  foreach iterm $tile_clocks {
    set tiles [expr {$tiles + [pin_arrival [[$iterm getInst] getName]/clk clk $corner]}]
  }
  set tiles [expr {$tiles / [llength $tile_clocks] + $insertion($corner)}]
  return [list [expr {$mean - $tiles}] [expr {$mean - [mean_clock_arrival aclk $corner]}]]
}

# Balance at the slow corner by whole delay buffers: the side that is early
# gets buffers, as many as the measured step per buffer calls for. The
# first list delays the tiles or aclk, the second the clk registers.
proc balance {which prefix other_side register_side} {
  set step 0.0
  for {set round 0} {$round < 12} {incr round} {
    set offset [lindex [offsets slow] $which]
    puts [format "cts: offset %s %.1f ps at the slow corner" [expr {$which ? "aclk" : "tiles"}] $offset]
    if {abs($offset) <= max(5.0, $step / 2)} break
    set count [expr {$step > 0 ? max(1, round(abs($offset) / $step)) : 1}]
    set pins [expr {$offset > 0 ? $other_side : $register_side}]
    if {![llength $pins]} {
      puts "cts: WARNING no branch to delay, offset left at $offset ps"
      break
    }
    foreach iterm $pins {
      add_delay $iterm $count $prefix
    }
    set after [lindex [offsets slow] $which]
    set step [expr {abs($offset - $after) / $count}]
  }
}

# Trim each balance by the size of the last delay buffer that it added,
# for the smallest offset at either corner
proc trim {which prefix} {
  global db cell_suffix
  set last ""
  set highest -1
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^${prefix}(\\d+)\$" [$inst getName] -> index] && $index > $highest} {
      set last $inst
      set highest $index
    }
  }
  if {$last eq ""} return
  set best ""
  foreach size {2 3 4 5 6f 8} {
    $last swapMaster [$db findMaster BUFx${size}$cell_suffix]
    set slow [lindex [offsets slow] $which]
    set fast [lindex [offsets fast] $which]
    set worst [expr {max(abs($slow), abs($fast))}]
    if {$best eq "" || $worst < $best_worst} {
      set best $size
      set best_worst $worst
      set best_offsets [list $slow $fast]
    }
  }
  $last swapMaster [$db findMaster BUFx${best}$cell_suffix]
  puts [format "cts: %s trimmed with BUFx%s, offset %.1f ps slow and %.1f ps fast" [$last getName] $best {*}$best_offsets]
}
if {[tile_views_have_tree]} {
  balance 0 clk_delay_ [list $tile_root] [list $register_root]
  trim 0 clk_delay_
} else {
  puts "cts: WARNING tile views have no clock tree, the tiles' branch is left unbalanced"
}
set aclk_roots {}
foreach iterm [[[$block findBTerm aclk] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend aclk_roots $iterm
  }
}
balance 1 aclk_delay_ $aclk_roots {}
trim 1 aclk_delay_
puts "cts: $delay_buffers delay buffers"

# Legalise the tree
estimate_parasitics -placement
detailed_placement

# Read the functional constraints again, so that port delays count from
# the mean arrival at the registers
set ::clock_tree_built 1
read_constraints constraints/csl_top_func.sdc
leave_out_tile_paths
estimate_parasitics -placement

# Record the latencies at the tiles' pins and registers, the banks and the registers
set clock_report [open $out/reports/cts_clock.txt w]
foreach corner {slow fast} {
  lassign [offsets $corner] tile_offset aclk_offset
  set latency(clk,$corner) [mean_clock_arrival clk $corner]
  set latency(aclk,$corner) [mean_clock_arrival aclk $corner]
  puts $clock_report [format "%s corner: mean arrival clk %.1f ps, aclk %.1f ps; tile insertion %.1f ps" \
    $corner $latency(clk,$corner) $latency(aclk,$corner) $insertion($corner)]
  set registers [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set times [lmap {pin corners} $registers {sta::time_sta_ui [dict get $corners $corner]}]
  puts $clock_report [format "  %d clk registers from %.1f to %.1f ps" [llength $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  foreach iterm $tile_clocks {
    set arrival [pin_arrival [[$iterm getInst] getName]/clk clk $corner]
    puts $clock_report [format "  %-10s clock pin %.1f ps, registers %.1f ps" [[$iterm getInst] getName] \
      $arrival [expr {$arrival + $insertion($corner)}]]
  }
  set banks {}
  foreach iterm $macro_clocks {
    lappend banks [pin_arrival [[$iterm getInst] getName]/clk clk $corner]
  }
  puts $clock_report [format "  macro clock pins %.1f to %.1f ps" [tcl::mathfunc::min {*}$banks] [tcl::mathfunc::max {*}$banks]]
  puts $clock_report [format "  tiles' registers against the mean %.1f ps, aclk registers %.1f ps" \
    [expr {-$tile_offset}] [expr {-$aclk_offset}]]
  set offset($corner) $tile_offset
}
close $clock_report
report_clock_skew -setup -digits 1 >> $out/reports/cts_clock.txt
report_clock_skew -hold -digits 1 >> $out/reports/cts_clock.txt

# Repair setup, then hold, at both corners
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_design
repair_setup
repair_hold

# Repair hold of the shift paths under the scan shift constraints, then
# return to the functional ones. Each mode gives every port the same clock,
# so the port delays with their reference pins can be replaced.
read_constraints constraints/csl_top_shift.sdc
leave_out_tile_paths
estimate_parasitics -placement
repair_hold
puts "cts: shift mode, [timing_summary]"
read_constraints constraints/csl_top_func.sdc
leave_out_tile_paths

# Legalise the repair
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supply
estimate_parasitics -placement
write_db $out/6_cts.odb

# Report
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
  -digits 1 > $out/reports/cts_paths.txt
report_checks -path_delay min -group_path_count 20 -digits 1 >> $out/reports/cts_paths.txt
puts [format "cts: done, %d instances, clk %.1f/%.1f ps, tiles %+.1f/%+.1f ps from it (slow/fast), %s" \
  [llength [$block getInsts]] $latency(clk,slow) $latency(clk,fast) [expr {-$offset(slow)}] [expr {-$offset(fast)}] \
  [timing_summary]]
