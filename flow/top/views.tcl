# Greenfinch-CSL top, views and settings of every stage
source flow/load.tcl

set top csl_top
set out build/$top
file mkdir $out/reports

# Macros of the top and the hardened tile
set bank_master fakeram7_64x256
set list_master fakeram_32x46
set tile_master csl_tile
set tile_lef $::env(TILE_LEF)
set tile_liberty [dict create slow $::env(TILE_LIB_SLOW) fast $::env(TILE_LIB_FAST)]

# Read the Liberty of one corner: the kit's cells first, whose units the SDC uses
proc read_views {corner} {
  global liberty_dir bank_master list_master tile_liberty
  read_corner $corner
  read_liberty $liberty_dir/$bank_master.lib
  read_liberty $liberty_dir/$list_master.lib
  read_liberty [dict get $tile_liberty $corner]
}

# Set the wire parasitics, with M8 and M9 as the extraction rules give them
proc set_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Convert database units to microns
proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}
