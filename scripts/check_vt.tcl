# Threshold flavour share and utilisation
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "csl_tile"}]
set database [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/$level/final.odb"}]
set limit 28.0
set failures {}
puts "check_vt: $level, $database"

# Count the logic cells of each flavour and their area in a block. Taps
# and fill (decap cells too) carry no function and are counted apart, and the area of the
# tiles and macros is kept to take from the core.
proc count_cells {block} {
  set counts {R 0 L 0 SL 0 taps 0 fill 0 area 0.0 tap_area 0.0 block_area 0.0}
  set unknown {}
  set core [$block getCoreArea]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * double([$master getHeight])}]
    if {[$master isBlock]} {
      set box [$inst getBBox]
      set width [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
      set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
      if {$width > 0 && $height > 0} {
        dict set counts block_area [expr {[dict get $counts block_area] + $width * double($height)}]
      }
    } elseif {[string match FILLER* $name] || [string match DECAP* $name]} {
      dict incr counts fill
    } elseif {[string match TAPCELL* $name]} {
      dict incr counts taps
      dict set counts tap_area [expr {[dict get $counts tap_area] + $area}]
    } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
      dict incr counts $flavour
      dict set counts area [expr {[dict get $counts area] + $area}]
    } else {
      lappend unknown $name
    }
  }
  if {[llength $unknown]} {
    error "[llength $unknown] cells of no kit flavour, first [lrange [lsort -unique $unknown] 0 4]"
  }
  return $counts
}

# Report a share against the limit
proc judge {label counts} {
  global limit failures
  set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
  if {$cells == 0} {
    error "$label has no logic cells"
  }
  set share [expr {100.0 * [dict get $counts SL] / $cells}]
  puts [format "check_vt: %s, %d cells, RVT %d, LVT %d, SLVT %d" $label $cells \
    [dict get $counts R] [dict get $counts L] [dict get $counts SL]]
  set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
  puts [format "check_vt: %s %s SLVT share %.1f%% of cells, limit %.0f%%" $verdict $label $share $limit]
  if {$verdict eq "FAIL"} {
    lappend failures "$label SLVT share"
  }
}

if {[catch {
  if {![file exists $database]} {
    error "no database $database"
  }
  read_db $database
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set counts [count_cells $block]
  judge $level $counts

  # Utilisation of the rows left free by the tile and the macros
  set core [$block getCoreArea]
  set free [expr {([$core dx] * double([$core dy]) - [dict get $counts block_area]) / $dbu / $dbu}]
  set cell_area [expr {[dict get $counts area] / $dbu / $dbu}]
  set tap_area [expr {[dict get $counts tap_area] / $dbu / $dbu}]
  if {$free <= 0} {
    error "no free core area"
  }
  puts [format "check_vt: utilisation %.1f%% (%.1f um2 of cells and %.1f um2 of taps in %.1f um2), %d fill cells" \
    [expr {100 * ($cell_area + $tap_area) / $free}] $cell_area $tap_area $free [dict get $counts fill]]

  # The whole die: the top's own cells and every copy of the tile
  if {$level eq "csl_top"} {
    set copies 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "csl_tile"} {
        incr copies
      }
    }
    if {!$copies} {
      error "no copy of csl_tile in $database"
    }
    set tile_database [expr {[info exists ::env(TILE_ODB)] ? $::env(TILE_ODB) : "build/csl_tile/final.odb"}]
    if {![file exists $tile_database]} {
      error "no database $tile_database"
    }
    set tile_db [odb::dbDatabase_create]
    odb::read_db $tile_db $tile_database
    set tile [count_cells [[$tile_db getChip] getBlock]]
    set die $counts
    foreach flavour {R L SL} {
      dict set die $flavour [expr {[dict get $counts $flavour] + $copies * [dict get $tile $flavour]}]
    }
    judge "die with $copies tiles" $die
  }
} message]} {
  puts "check_vt: FAIL $message"
  exit 1
}

if {[llength $failures]} {
  puts "check_vt: FAIL [join $failures {, }]"
  exit 1
}
puts "check_vt: PASS"
exit 0
