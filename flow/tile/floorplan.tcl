# Tile floorplan
source flow/load.tcl
set out build/csl_tile
puts "floorplan: reading $out/1_synth.v"

# Read the kit and the netlist
read_corner slow
foreach file [lef_files] {
  read_lef $file
}
read_verilog $out/1_synth.v
link_design csl_tile
read_constraints constraints/csl_tile_func.sdc

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Row site of the standard cells
foreach library [[ord::get_db] getLibs] {
  if {[llength [$library getSites]]} {
    set site [lindex [$library getSites] 0]
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Sum the standard-cell area of the netlist
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "floorplan: %d cells, %.1f um2" [llength [$block getInsts]] $cell_area]

# The tile is as tall as the bank group beside it: two banks of 46.8 um
set bank_height 46.8
set tile_height [expr {2 * $bank_height}]

# Keep four rows and 20 sites (1.08 um) between the rows and the die edge for
# the pins, so that no pin meets a supply strap
set margin_y [expr {4 * $row_height}]
set margin_x [expr {20 * $site_width}]

# Rows that fit between the margins
set rows [expr {int(($tile_height - 2 * $margin_y) / $row_height)}]
set core_height [expr {$rows * $row_height}]

# Width from the starting utilisation, rounded up to whole 0.432 um steps,
# a multiple of the site width and of the M3 and M5 pitches, so that a
# mirrored copy keeps its pins on the top's tracks. The plan's 54% grows by
# about a third through scan, the clock tree and hold repair. At 44% (59%
# after the tree) the detailed route did not end within a working session.
# The outline of 722 width steps (314.064 um) came from a 36% start; with
# the crowded-pin cells kept out of mapping (flow/lib.tcl) the cell area
# grew by 8.5%, and 39.05% keeps that outline, and with it the die.
set utilisation 0.3905
set width_step 0.432
set core_width [expr {$cell_area / $utilisation / $core_height}]
set core_width [expr {ceil($core_width / $width_step) * $width_step}]
set tile_width [expr {$core_width + 2 * $margin_x}]
puts [format "floorplan: tile %.3f x %.3f um, core %.3f x %.3f um, %d rows" \
  $tile_width $tile_height $core_width $core_height $rows]

initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $tile_width $tile_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Tie cells each drive one load
repair_tie_fanout -separation 1.0 [get_lib_pins $tie_low_cell/L]
repair_tie_fanout -separation 1.0 [get_lib_pins $tie_high_cell/H]

# Place well taps. Taps 25 um apart in each row keep every cell within 25 um
# of a tap on both of its wells, inside the kit's 30 um; end caps close
# every row, the first and last included.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell
puts "floorplan: [llength [get_cells TAP_*]] taps"

# Pin shapes: the layer's width, and long enough for its minimum area, in
# whole 2 nm steps so that the centre stays on the 1 nm grid
proc pin_size {layer_name} {
  global tech dbu
  set layer [$tech findLayer $layer_name]
  set width [expr {[$layer getWidth] / double($dbu)}]
  set length [expr {max(2 * $width, ceil([$layer getArea] / $width / 0.002) * 0.002)}]
  return [list $width $length]
}

# Track centres of a layer across the die, in the direction that pins line up
proc track_positions {layer_name} {
  global block tech dbu
  set grid [$block findTrackGrid [$tech findLayer $layer_name]]
  if {[[$tech findLayer $layer_name] getDirection] eq "HORIZONTAL"} {
    set coordinates [$grid getGridY]
  } else {
    set coordinates [$grid getGridX]
  }
  set positions {}
  foreach coordinate $coordinates {
    lappend positions [expr {$coordinate / double($dbu)}]
  }
  return $positions
}

proc track_pitch {layer_name} {
  set positions [track_positions $layer_name]
  return [expr {[lindex $positions 1] - [lindex $positions 0]}]
}

# Place ports in order on one edge, every step-th track from a start position
proc place_edge {ports edge layer_name start step} {
  global tile_width tile_height
  lassign [pin_size $layer_name] width length
  set tracks [track_positions $layer_name]
  set index 0
  while {[lindex $tracks $index] < $start} {
    incr index
  }
  foreach port $ports {
    set position [lindex $tracks $index]
    switch $edge {
      west  { set location [list [expr {$length / 2}] $position]; set size [list $length $width] }
      east  { set location [list [expr {$tile_width - $length / 2}] $position]; set size [list $length $width] }
      south { set location [list $position [expr {$length / 2}]]; set size [list $width $length] }
      north { set location [list $position [expr {$tile_height - $length / 2}]]; set size [list $width $length] }
    }
    place_pin -pin_name $port -layer $layer_name -location $location -pin_size $size
    incr index $step
  }
  return $position
}

# Port names of a bus, lowest bit first
proc bus {name} {
  global block
  set names {}
  foreach bterm [$block getBTerms] {
    regsub {\[\d+\]$} [$bterm getName] {} base
    if {$base eq $name} {
      lappend names [$bterm getName]
    }
  }
  if {![llength $names]} {
    error "floorplan: no port $name"
  }
  return [lsort -dictionary $names]
}

# Spine edge (east). Bank data lines up with the bank pair's read pins: bits
# 255:0 beside the lower bank, 511:256 beside the upper one, on every second
# M4 track from the foot of each bank. Requests, work, clock, reset and scan
# sit in the space above the lower half, clock at the top of that group.
set data_pitch 2
set bank_data [bus id_data]
set lower_data [lrange $bank_data 0 255]
set upper_data [lrange $bank_data 256 511]
set lower_end [place_edge $lower_data east M4 $margin_y $data_pitch]
place_edge $upper_data east M4 [expr {$bank_height + $margin_y}] $data_pitch
set spine_ports [concat [bus scan_in] [bus scan_out] [bus scan_en] \
  [bus work_valid] [bus work_pair] [bus work_slot] [bus work_list] [bus work_x] [bus work_y] \
  [bus work_ready] [bus work_done] [bus rst_n] [bus id_read] [bus id_pair] [bus id_addr] [bus clk]]
place_edge $spine_ports east M4 [expr {$lower_end + 1.0}] $data_pitch

# Outer edge (west): dispatch, spread over the whole edge
set dispatch_ports [concat [bus disp_data] [bus disp_quad] [bus disp_head] \
  [bus disp_valid] [bus disp_last] [bus disp_ready]]
set m4_pitch [track_pitch M4]
set m4_tracks [expr {int(($tile_height - 2 * $margin_y) / $m4_pitch)}]
set dispatch_step [expr {max(2, $m4_tracks / [llength $dispatch_ports])}]
set dispatch_start [expr {($tile_height - $dispatch_step * $m4_pitch * [llength $dispatch_ports]) / 2}]
place_edge $dispatch_ports west M4 $dispatch_start $dispatch_step

# L1 slice: in on the south edge, out on the north edge, bit i of l1_out
# right above bit i of l1_in, spread over the core width. M3 carries no
# supply strap, so every bit runs straight through the pin margin.
set l1_in [bus l1_in]
set m3_pitch [track_pitch M3]
set m3_tracks [expr {int($core_width / $m3_pitch)}]
set l1_step [expr {max(2, $m3_tracks / [llength $l1_in])}]
set l1_start [expr {($tile_width - $l1_step * $m3_pitch * [llength $l1_in]) / 2}]
place_edge $l1_in south M3 $l1_start $l1_step
place_edge [bus l1_out] north M3 $l1_start $l1_step

# Every port must have its place
foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]]} {
    error "floorplan: port [$bterm getName] has no place"
  }
}

write_db $out/2_floorplan.odb
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "floorplan: done, %d cells, tile %.3f x %.3f um, utilisation %.1f%% (%.1f%% with taps), %d ports" \
  [llength [$block getInsts]] $tile_width $tile_height \
  [expr {100 * $cell_area / ($core_width * $core_height)}] \
  [expr {100 * $placed_area / ($core_width * $core_height)}] [llength [$block getBTerms]]]
