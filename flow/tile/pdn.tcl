# Tile power grid
source flow/load.tcl
set out build/csl_tile
open_stage $out/2_floorplan.odb slow constraints/csl_tile_func.sdc
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
puts "pdn: reading $out/2_floorplan.odb"

# Connect supply pins
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
connect_supply
set_voltage_domain -name CORE -power VDD -ground VSS

# Strap pitches from the tile's share of the static drop: 0.5% of the 0.7 V
# typical supply at power-virus power. The virus power density is taken as
# 2.5 W/mm2 until the first power run measures it. Each rail drops
# i*r*pitch^2/8 between feeds, with i its current per um and r its
# resistance per um. The rails take a third of the share, the M5 straps
# another third, and the vias between them the rest.
set supply 0.7
set drop_share [expr {0.005 * $supply}]
set power_density 2.5e-6

# Followpins on M1 and M2 in parallel, at the kit's 1.268 and 0.832 ohm/sq
set rail_width 0.018
set rail_current [expr {$power_density * $row_height / $supply}]
set rail_resistance [expr {1.0 / ($rail_width / 1.268 + $rail_width / 0.832)}]
set m5_pitch [expr {sqrt(8 * $drop_share / 3 / ($rail_current * $rail_resistance))}]

# M5 straps carry that current to the M6 straps, 0.216 um wide (a width
# that the kit allows) at 0.463 ohm/sq
set m5_width 0.216
set m5_current [expr {$power_density * $m5_pitch / $supply}]
set m5_resistance [expr {0.463 / $m5_width}]
set m6_pitch [expr {sqrt(8 * $drop_share / 3 / ($m5_current * $m5_resistance))}]
set m6_width 0.288

# Snap the pitches down to whole pairs of routing tracks
set m5_pitch [expr {floor($m5_pitch / 0.096) * 0.096}]
set m6_pitch [expr {floor($m6_pitch / 0.128) * 0.128}]

# Estimate the drop of each part, the M2 to M5 stacks (V2, V3, V4 at 17.2,
# 17.2 and 11.8 ohm a cut) counted with one cut
set rail_drop [expr {$rail_current * $rail_resistance * $m5_pitch ** 2 / 8}]
set m5_drop [expr {$power_density * $m5_pitch / $supply * $m5_resistance * $m6_pitch ** 2 / 8}]
set via_drop [expr {$rail_current * $m5_pitch * (17.2 + 17.2 + 11.8)}]
puts [format "pdn: M5 pitch %.3f um, M6 pitch %.3f um, estimated drop %.2f mV (rails %.2f, M5 %.2f, vias %.2f) of %.2f" \
  $m5_pitch $m6_pitch [expr {1000 * ($rail_drop + $m5_drop + $via_drop)}] \
  [expr {1000 * $rail_drop}] [expr {1000 * $m5_drop}] [expr {1000 * $via_drop}] [expr {1000 * $drop_share}]]

# Grid: followpins, M5 and M6 straps, M6 as the supply pins that the top
# reaches from M7
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid tile -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid tile -layer M5 -width $m5_width -spacing 0.072 \
  -pitch $m5_pitch -offset [expr {$m5_pitch / 2}]
add_pdn_stripe -grid tile -layer M6 -width $m6_width -spacing 0.096 \
  -pitch $m6_pitch -offset [expr {$m6_pitch / 2}]
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

# Check that every supply pin is on its net and every net reaches its pins
connect_supply
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/3_pdn.odb

# Count the straps
set straps {M5 0 M6 0}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [dict exists $straps [[$box getTechLayer] getName]]} {
        dict incr straps [[$box getTechLayer] getName]
      }
    }
  }
}
puts "pdn: done, [dict get $straps M5] straps on M5, [dict get $straps M6] on M6"
