# Greenfinch-CSL top power grid
source flow/top/views.tcl
read_db $out/2_floorplan.odb
set block [ord::get_db_block]

# Supply pins of every cell, macro and tile
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
connect_supply
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid, with the supply pins on M9 where the bumps land
define_pdn_grid -name top -voltage_domains CORE -pins M9

# Rails of the channel rows
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 and M6 mesh over the channels, the kit's standard-cell pitch of 20 rows
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps cross every tile and bank group and feed their M6 straps. A pair
# every 10.8 um takes 10% of M7 and leaves the rest to signals.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.16 -pitch 10.8 -offset 2.0

# M8 and M9 carry supply only: a VDD and VSS pair every half bump pitch
# (50 um), so that every bump lands on a strap of its own net
set bump_pitch 50.0
set supply_pitch [expr {$bump_pitch / 2}]
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch $supply_pitch -offset 3.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch $supply_pitch -offset 3.0

# Vias; V6 and V8 arrays at the deck's cut spacing
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Banks: their M4 rails meet M5 straps over the bank, which meet M6 straps
# and the M7 straps above. A bank draws 3.5 mW, so three pairs across its
# 33 um carry it and leave M5 to the write bus. The halo keeps the channel's
# straps off the pin edge only, so that they still reach a list macro
# backed against a bank.
foreach {orientation halo} {R0 {1.0 1.0 0.0 1.0} MY {0.0 1.0 1.0 1.0}} {
  set grid banks_$orientation
  define_pdn_grid -name $grid -macro -cells [list $bank_master] -orient $orientation \
    -voltage_domains CORE -halo $halo
  add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.0
  add_pdn_stripe -grid $grid -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.078
}

# List macros: their 6 um M4 rails always cross a pair of the channel's M5
# straps, 5.4 um apart
define_pdn_grid -name lists -macro -cells [list $list_master] -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid lists -layers {M4 M5}

# Tiles: their M6 straps are their supply pins, met by the M7 straps
define_pdn_grid -name tiles -macro -cells [list $tile_master] -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

pdngen

# Check that every supply shape reaches the pins
check_power_grid -net VDD -error_file $out/reports/3_pdn_VDD.rpt
check_power_grid -net VSS -error_file $out/reports/3_pdn_VSS.rpt

write_db $out/3_pdn.odb

# Summary
set wires 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    incr wires [llength [$swire getWires]]
  }
}
puts "pdn: done, $wires supply shapes, every supply pin connected"
