# Greenfinch-CSL top floorplan
source flow/top/views.tcl

# Read the netlist
foreach file [lef_files] {
  read_lef $file
}
read_lef $lef_dir/$bank_master.lef
read_lef $lef_dir/$list_master.lef
read_lef $tile_lef
read_views slow
read_verilog $out/1_synth.v
link_design $top
read_constraints constraints/csl_top_func.sdc
set_parasitics

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]

# Sizes of the macros and the tile
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}
lassign [master_size $bank_master] bank_width bank_height
lassign [master_size $list_master] list_width list_height
lassign [master_size $tile_master] tile_width tile_height
puts "floorplan: bank $bank_width x $bank_height, list $list_width x $list_height, tile $tile_width x $tile_height um"

# Every channel, and each strip along the die's edges, is a whole number of
# M4 and M5 tracks, one track short of 10 um: place_macro moves a macro by
# up to a track to put its pins on tracks, and no channel may pass 10 um.
set track [um [[$tech findLayer M4] getPitch]]
set channel [expr {(floor(10.0 / $track) - 1) * $track}]

# A bank group is two pairs side by side, each a lower bank under an upper bank
set group_height [expr {2 * $bank_height}]
set tile_pitch [expr {max($group_height, $tile_height) + $channel}]

# Columns from west to east
set tile_west_x $channel
set column_a_x [expr {$tile_west_x + $tile_width + $channel}]
set column_b_x [expr {$column_a_x + $bank_width + $channel}]
set centre_x [expr {$column_b_x + $bank_width}]
set column_b_east_x [expr {$centre_x + $channel}]
set column_a_east_x [expr {$column_b_east_x + $bank_width + $channel}]
set tile_east_x [expr {$column_a_east_x + $bank_width + $channel}]
set die_width [expr {$tile_east_x + $tile_width + $channel}]

# Tile rows from south to north, between the L2 strip and the AXI strip
set die_height [expr {$channel + 4 * $tile_pitch}]
proc row_y {row} {
  return [expr {$::channel + $row * $::tile_pitch}]
}
puts [format "floorplan: die %.3f x %.3f um, tile pitch %.3f um" $die_width $die_height $tile_pitch]

# Rows over the whole die but for one row at the south and north edges, so
# that the outer rails lie inside the die and keep their vias
set site asap7sc7p5t
foreach library [$db getLibs] {
  if {[$library findSite $site] ne "NULL"} {
    set row_height [um [[$library findSite $site] getHeight]]
  }
}
set die_area [list 0 0 $die_width $die_height]
set core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]]
initialize_floorplan -die_area $die_area -core_area $core_area -site $site
source $platform_dir/openRoad/make_tracks.tcl

# Signals up to M7, M8 and M9 are left to the supply
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Place a macro at its lower left corner in any orientation
proc place_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Tiles: 0 to 3 west in R0, 4 to 7 east mirrored, south to north
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tile_master} continue
  if {![regexp {^u_tile_(\d+)$} [$inst getName] -> index]} {
    error "floorplan: tile [$inst getName] is not named u_tile_N"
  }
  dict set tiles $index $inst
}
foreach index [lsort -integer [dict keys $tiles]] {
  set row [expr {$index % 4}]
  if {$index < 4} {
    place_at [dict get $tiles $index] $tile_west_x [row_y $row] R0
  } else {
    place_at [dict get $tiles $index] $tile_east_x [row_y $row] MY
  }
}
puts "floorplan: placed [dict size $tiles] tiles"

# Banks: pair 0 in column A with its pins east, pair 1 in column B facing it,
# mirrored in the east spine; the lower bank holds bits 255:0 and sits south
set bank_pattern {g_bank\[(\d+)\]\.u_bank_group[./]g_pair\[(\d)\]\.u_(lower|upper)[./]u_macro$}
set banks 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} continue
  if {![regexp $bank_pattern [string map {\\ {}} [$inst getName]] -> index pair half]} {
    error "floorplan: bank [$inst getName] does not follow $bank_pattern"
  }
  set y [row_y [expr {$index % 4}]]
  if {$half eq "upper"} {
    set y [expr {$y + $bank_height}]
  }
  if {$index < 4} {
    set x [expr {$pair == 0 ? $column_a_x : $column_b_x}]
    set orientation [expr {$pair == 0 ? "MY" : "R0"}]
  } else {
    set x [expr {$pair == 0 ? $column_a_east_x : $column_b_east_x}]
    set orientation [expr {$pair == 0 ? "R0" : "MY"}]
  }
  # Flip the upper bank about its width. Its lowest pin lies 48 nm from its
  # south edge, so abutted to the lower bank that pin sat within the 72 nm
  # that M4 needs beside the lower bank's obstruction; its north edge keeps
  # 168 nm.
  if {$half eq "upper"} {
    set orientation [dict get {R0 MX MY R180} $orientation]
  }
  place_at $inst $x $y $orientation
  incr banks
}
puts "floorplan: placed $banks banks"

# List macros in the centre channel at the south end, each backed against
# its column's bank with its pins facing the free width of the channel
set list_pattern {g_column\[(\d)\]\.u_column[./]u_list[./]u_macro$}
set lists 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $list_master} continue
  if {![regexp $list_pattern [string map {\\ {}} [$inst getName]] -> column]} {
    error "floorplan: list macro [$inst getName] does not follow $list_pattern"
  }
  # west column's macro first, the east column's one above it
  set y [expr {[row_y 0] + $column * ($list_height + $channel)}]
  if {$column == 0} {
    place_at $inst $centre_x $y MY
  } else {
    place_at $inst [expr {$column_b_east_x - $list_width}] $y R0
  }
  incr lists
}
puts "floorplan: placed $lists list macros"

# Keep-outs: no rows within a micron of a macro or tile, which leaves the
# pins' M4 ends free of cells; taps 25 um apart and at both row ends
set halo 1.0
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo -halo_width_y $halo

# Placement blockages over the bank columns, one for each bank group
foreach row {0 1 2 3} {
  set y0 [expr {[row_y $row] - $halo}]
  set y1 [expr {[row_y $row] + $group_height + $halo}]
  foreach x [list $column_a_x $column_b_x $column_b_east_x $column_a_east_x] {
    create_blockage -region [list [expr {$x - $halo}] $y0 [expr {$x + $bank_width + $halo}] $y1]
  }
}

# Pins
source flow/top/pins.tcl

write_db $out/2_floorplan.odb
write_sdc $out/2_floorplan.sdc

# Summary
set rows [llength [$block getRows]]
set cells [llength [$block getInsts]]
puts [format "floorplan: done, die %.3f x %.3f um, %d rows, %d instances, channels %.3f um" \
  $die_width $die_height $rows $cells $channel]
