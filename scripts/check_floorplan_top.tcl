# Floorplan check of the placed top
if {[info exists ::env(TOP_ODB)]} {
  set database $::env(TOP_ODB)
} else {
  set database build/csl_top/4_place.odb
}
puts "check_floorplan_top: reading $database"
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set die [$block getDieArea]

# Limits of the specification's floorplan
set channel_limit 10.0
set top_signal_layer M7
set supply_layers {M8 M9}
set keep_out 1.0

set failures 0
set section_start 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}
proc pass {message} {
  global failures section_start
  if {$failures == $section_start} {
    puts "pass $message"
  }
  set section_start $failures
}
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Tiles, banks and list macros by master
set tiles [dict create]
set banks [dict create]
set lists [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  switch [[$inst getMaster] getName] {
    csl_tile {
      if {![regexp {u_tile_(\d+)$} $name -> index]} {
        fail "tile $name has an unknown name"
        continue
      }
      dict set tiles $index $inst
    }
    fakeram7_64x256 {
      if {![regexp {g_bank\[(\d+)\]\.u_bank_group[./]g_pair\[(\d)\]\.u_(lower|upper)[./]u_macro$} $name -> index pair half]} {
        fail "bank $name has an unknown name"
        continue
      }
      dict set banks $index $pair $half $inst
    }
    fakeram_32x46 {
      if {![regexp {g_column\[(\d)\]\.u_column[./]u_list[./]u_macro$} $name -> column]} {
        fail "list macro $name has an unknown name"
        continue
      }
      dict set lists $column $inst
    }
  }
}
if {[dict size $tiles] != 8 || [dict size $banks] != 8 || [dict size $lists] != 2} {
  fail "found [dict size $tiles] tiles, [dict size $banks] bank groups and [dict size $lists] list macros, expected 8, 8 and 2"
}

# x of the edge that carries a macro's signal pins
proc pin_edge_x {inst} {
  set outline [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set pin [$iterm getBBox]
      if {[$pin xMin] == [$outline xMin]} {
        return [$outline xMin]
      }
      return [$outline xMax]
    }
  }
}

# Macro legality: inside the die, on the manufacturing grid, no overlap
set grid [expr {round([$tech getManufacturingGrid])}]
set blocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend blocks $inst
  set outline [$inst getBBox]
  if {[$outline xMin] < [$die xMin] || [$outline yMin] < [$die yMin] ||
      [$outline xMax] > [$die xMax] || [$outline yMax] > [$die yMax]} {
    fail "[$inst getName] lies outside the die"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "[$inst getName] is off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "[$inst getName] is not fixed ([$inst getPlacementStatus])"
  }
}
for {set i 0} {$i < [llength $blocks]} {incr i} {
  set a [[lindex $blocks $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $blocks]} {incr j} {
    set b [[lindex $blocks $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "[[lindex $blocks $i] getName] overlaps [[lindex $blocks $j] getName]"
    }
  }
}
pass "[llength $blocks] macros and tiles checked for die, grid and overlap"

# Tiles: 0 to 3 west in R0, 4 to 7 east in MY, south to north in index order
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach column {0 1} {
  set previous ""
  foreach row {0 1 2 3} {
    set index [expr {4 * $column + $row}]
    if {![dict exists $tiles $index]} continue
    set tile [dict get $tiles $index]
    set outline [$tile getBBox]
    set expected [expr {$column == 0 ? "R0" : "MY"}]
    if {[$tile getOrient] ne $expected} {
      fail "u_tile_$index is [$tile getOrient], expected $expected"
    }
    if {($column == 0) != ([$outline xMax] < $middle)} {
      fail "u_tile_$index is on the wrong side of the die"
    }
    if {$previous ne ""} {
      set gap [um [expr {[$outline yMin] - [[$previous getBBox] yMax]}]]
      if {$gap < 0 || $gap > $channel_limit} {
        fail [format "channel below u_tile_%d is %.3f um" $index $gap]
      }
    }
    set previous $tile
  }
}
pass "tile orientation and order"

# Bank groups: beside their tile, pairs in their columns facing each other
foreach index [lsort -integer [dict keys $banks]] {
  set tile [dict get $tiles $index]
  set tile_box [$tile getBBox]
  set west [expr {$index < 4}]
  foreach half {lower upper} {
    set pair0 [dict get $banks $index 0 $half]
    set pair1 [dict get $banks $index 1 $half]
    set box0 [$pair0 getBBox]
    set box1 [$pair1 getBBox]
    set expected0 [expr {$west ? "MY" : "R0"}]
    set expected1 [expr {$west ? "R0" : "MY"}]
    if {$half eq "upper"} {
      set expected0 [dict get {R0 MX MY R180} $expected0]
      set expected1 [dict get {R0 MX MY R180} $expected1]
    }
    if {[$pair0 getOrient] ne $expected0 || [$pair1 getOrient] ne $expected1} {
      fail "bank group $index $half: orientations [$pair0 getOrient] and [$pair1 getOrient], expected $expected0 and $expected1"
    }

    # column order from the tile: pair 0, inner channel, pair 1
    if {$west} {
      set tile_channel [um [expr {[$box0 xMin] - [$tile_box xMax]}]]
      set inner [um [expr {[$box1 xMin] - [$box0 xMax]}]]
    } else {
      set tile_channel [um [expr {[$tile_box xMin] - [$box0 xMax]}]]
      set inner [um [expr {[$box0 xMin] - [$box1 xMax]}]]
    }
    foreach {label width} [list "tile channel" $tile_channel "inner channel" $inner] {
      if {$width < 0 || $width > $channel_limit} {
        fail [format "bank group %d %s: %s %.3f um" $index $half $label $width]
      }
    }

    # both pin edges face the inner channel
    set edge0 [pin_edge_x $pair0]
    set edge1 [pin_edge_x $pair1]
    if {$west ? ($edge0 != [$box0 xMax] || $edge1 != [$box1 xMin]) : ($edge0 != [$box0 xMin] || $edge1 != [$box1 xMax])} {
      fail "bank group $index $half: the pairs' pins do not face each other"
    }
    if {[$box0 yMin] != [$box1 yMin]} {
      fail "bank group $index $half: pair 0 and pair 1 are not level"
    }
  }

  # lower bank south of the upper one, the group beside its tile
  set lower [[dict get $banks $index 0 lower] getBBox]
  set upper [[dict get $banks $index 0 upper] getBBox]
  if {[$lower yMax] > [$upper yMin]} {
    fail "bank group $index: the lower bank is not south of the upper one"
  }
  if {[$lower yMin] < [$tile_box yMin] - $keep_out * $dbu || [$upper yMax] > [$tile_box yMax] + $keep_out * $dbu} {
    fail "bank group $index is not beside u_tile_$index"
  }
}
pass "bank group orientation, pair facing and channels"

# Signal pins of a bank clear of an abutting bank by the M4 spacing to wide metal
set wide_spacing 0.072
set bank_insts {}
dict for {index pairs} $banks {
  dict for {pair halves} $pairs {
    dict for {half inst} $halves {
      lappend bank_insts $inst
    }
  }
}
foreach inst $bank_insts {
  set box [$inst getBBox]
  foreach other $bank_insts {
    if {$other eq $inst} continue
    set neighbour [$other getBBox]
    if {[$neighbour xMax] <= [$box xMin] || [$neighbour xMin] >= [$box xMax]} continue
    if {[$neighbour yMax] == [$box yMin]} {
      set edge [$box yMin]
    } elseif {[$neighbour yMin] == [$box yMax]} {
      set edge [$box yMax]
    } else {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      set pin [$iterm getBBox]
      set gap [um [expr {min(abs([$pin yMin] - $edge), abs([$pin yMax] - $edge))}]]
      if {$gap < $wide_spacing} {
        fail [format "%s pin %s lies %.3f um from the edge shared with %s" \
          [$inst getName] [[$iterm getMTerm] getName] $gap [$other getName]]
      }
    }
  }
}
pass "bank pins clear of abutting banks"

# Centre channel between the two pair-1 columns, and the list macros in it
set centre_west [[dict get $banks 0 1 lower] getBBox]
set centre_east [[dict get $banks 4 1 lower] getBBox]
set centre [um [expr {[$centre_east xMin] - [$centre_west xMax]}]]
if {$centre < 0 || $centre > $channel_limit} {
  fail [format "centre channel %.3f um" $centre]
}
dict for {column list} $lists {
  set box [$list getBBox]
  if {[$box xMin] < [$centre_west xMax] || [$box xMax] > [$centre_east xMin]} {
    fail "list macro $column is outside the centre channel"
  }
  set edge [pin_edge_x $list]
  if {$edge == [$centre_west xMax] || $edge == [$centre_east xMin]} {
    fail "list macro $column has its pins against a bank"
  }
}
pass [format "centre channel %.3f um with the list macros" $centre]

# Keep-outs: no standard cell within the keep-out of a macro or tile
set crowded 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
  set box [$inst getBBox]
  foreach macro $blocks {
    set outline [$macro getBBox]
    set margin [expr {round($keep_out * $dbu) - 1}]
    if {[$box xMin] < [$outline xMax] + $margin && [$outline xMin] - $margin < [$box xMax] &&
        [$box yMin] < [$outline yMax] + $margin && [$outline yMin] - $margin < [$box yMax]} {
      incr crowded
      if {$crowded <= 5} {
        fail "[$inst getName] lies within the keep-out of [$macro getName]"
      }
    }
  }
}
if {$crowded} {
  fail "$crowded cells within keep-outs"
}
pass "keep-outs of $keep_out um around macros and tiles"

# Pin sides: each port on its edge, over the part of the die it serves
proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
    return ""
  }
  set bpin [lindex [$bterm getBPins] 0]
  return [list [$bpin getBBox] [[lindex [$bpin getBoxes] 0] getTechLayer]]
}
proc edge_of {box} {
  global die
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  return inside
}
set west_tiles [[dict get $tiles 0] getBBox]
set east_tiles [[dict get $tiles 4] getBBox]
set spine [list [$west_tiles xMax] [$east_tiles xMin]]
set misplaced 0
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set placed [pin_box $name]
  if {$placed eq ""} {
    fail "port $name is not placed"
    incr misplaced
    continue
  }
  lassign $placed box layer
  if {[$layer getRoutingLevel] > $top_level} {
    fail "port $name is on [$layer getName], above $top_signal_layer"
  }
  set edge [edge_of $box]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set expected ""
  set range {}
  if {[regexp {^disp_(\d)_} $name -> index]} {
    set outline [[dict get $tiles $index] getBBox]
    set expected [expr {$index < 4 ? "west" : "east"}]
    set range [list y [$outline yMin] [$outline yMax]]
  } elseif {[regexp {^l1_(\d)_(in|out)\[} $name -> column direction]} {
    set index [expr {4 * $column + ($direction eq "in" ? 0 : 3)}]
    set outline [[dict get $tiles $index] getBBox]
    set expected [expr {$direction eq "in" ? "south" : "north"}]
    set range [list x [$outline xMin] [$outline xMax]]
  } elseif {[regexp {^(l2_|clk$|rst_n$)} $name]} {
    set expected south
    set range [list x {*}$spine]
  } elseif {[regexp {^(axi_|aclk$|aresetn$)} $name]} {
    set expected north
    set range [list x {*}$spine]
  }
  if {$expected eq ""} continue
  lassign $range axis low high
  set position [expr {$axis eq "x" ? $x : $y}]
  if {$edge ne $expected || $position < $low || $position > $high} {
    incr misplaced
    if {$misplaced <= 5} {
      fail "port $name is on the $edge edge at [um $x], [um $y], expected the $expected edge"
    }
  }
}
if {$misplaced} {
  fail "$misplaced ports off their side"
}
pass "pin sides of [llength [$block getBTerms]] ports"

# Routing layers: signals up to M7, M8 and M9 for supply only
set max_layer [$block getMaxRoutingLayer]
if {$max_layer != $top_level} {
  fail "the flow routes signals up to level $max_layer, not $top_signal_layer"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      if {[[$wire getTechLayer] getName] in $supply_layers} {
        fail "signal net [$net getName] has a wire on [[$wire getTechLayer] getName]"
            }
    }
  }
}
foreach layer $supply_layers {
  set found 0
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq $layer} {
          set found 1
        }
      }
    }
  }
  if {!$found} {
    fail "no supply strap on $layer"
    }
}
pass "signals up to $top_signal_layer, supply on [join $supply_layers { and }]"

if {$failures} {
  puts "check_floorplan_top: FAIL, $failures findings"
  exit 1
}
puts "check_floorplan_top: PASS"
