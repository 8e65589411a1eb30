# Tile threshold flavour share
source flow/lib.tcl
if {[info exists ::env(TILE_DB)]} {
  set database $::env(TILE_DB)
} else {
  set database build/csl_tile/final.odb
}
puts "check_vt: $database"
read_db $database

# Count the logic cells of each flavour. Taps and fill carry no function
# and are left out.
set limit 28.0
set counts {R 0 L 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    error "check_vt: $master is no kit cell"
  }
  dict incr counts $flavour
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
set share [expr {100.0 * [dict get $counts SL] / $cells}]
puts [format "check_vt: %d cells, RVT %d, LVT %d, SLVT %d" $cells \
  [dict get $counts R] [dict get $counts L] [dict get $counts SL]]
if {$share <= $limit} {
  puts [format "check_vt: PASS SLVT share %.1f%% of cells, limit %.0f%%" $share $limit]
  exit 0
}
puts [format "check_vt: FAIL SLVT share %.1f%% of cells, limit %.0f%%" $share $limit]
exit 1
