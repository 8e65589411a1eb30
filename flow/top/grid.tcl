# Greenfinch-CSL top power grid definition, read by the grid stage
#
# Widths follow the kit's rules for vias into supply straps: a cut must
# span the width of the metal above it (rule AUX.2 of each via layer). The
# kit generates such cuts only for M5 straps of 0.216 um over M4, M6 straps
# of 0.288 um over M5, and M7 straps of 0.288 um over M6, so the M5 and M7
# straps take those widths, and the M6 to M7 connection refuses the kit's
# narrow-cut rule. The wide V6 cuts get a pitch of 80 nm across the strap:
# pdngen's own 66 nm left them 34 nm apart against the deck's 45 (12,193
# markers of V6.S.1-2-3 in signoff's DRC of pass 5). No kit rule spans an
# M8 strap, so every V7 cut breaks rule V7.M8.AUX.2; signoff's DRC of pass 5
# did not fail that rule, a class of error that stock blocks have, so the
# V7 arrays take twelve cuts, which the drop estimate favours over six.
#
# The macro grids keep 0.3 um from the blocks' north and south edges: with
# 1 um the channel's M5 straps stopped short of the rail nearest each block.
#
# M8 and M9 carry supply only. M9 is thin, so the drop from each bump pad
# to the straps between the bumps sets their widths: both layers use the
# widest strap that the kit allows (2 um), a VDD and VSS pair every
# supply pitch, and every long edge 1 um from the next.

proc define_top_grid {} {
  global bank_master list_master tile_master

  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  connect_supply
  set_voltage_domain -name CORE -power VDD -ground VSS

  # Standard-cell grid, with the supply pins on M9 where the bumps land
  define_pdn_grid -name top -voltage_domains CORE -pins M9

  # Rails of the channel rows
  add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

  # M5 and M6 mesh over the channels, the kit's standard-cell pitch of 20
  # rows. M5 edges stay on the 24 nm grid.
  add_pdn_stripe -grid top -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset 0.3
  add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

  # M7 straps cross every tile and bank group and feed their M6 straps: a
  # pair every 5.44 um (edges on the 32 nm grid), about 11% of M7
  add_pdn_stripe -grid top -layer M7 -width 0.288 -spacing 0.16 -pitch 5.44 -offset 2.032

  # M8 and M9: 2 um straps, 1 um apart, a pair every supply pitch
  add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.25 -offset 3.0
  add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 6.25 -offset 3.0

  # Vias. V8 keeps the deck's cut spacing; V7 and V8 arrays are capped so
  # that the crossings of the wide straps stay at a few cuts each.
  add_pdn_connect -grid top -layers {M1 M2}
  add_pdn_connect -grid top -layers {M2 M5}
  add_pdn_connect -grid top -layers {M5 M6}
  add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08} -dont_use_vias {^M7_M6$|^VIA67}
  add_pdn_connect -grid top -layers {M7 M8} -max_rows 6 -max_columns 2
  add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114 -max_rows 4 -max_columns 4

  # Banks: their M4 rails meet M5 straps over the bank, which meet M6 straps
  # and the M7 straps above. A bank draws 3.5 mW, so three pairs across its
  # 33 um carry it and leave M5 to the write bus. The halo keeps the channel's
  # straps off the pin edge only, so that they still reach a list macro
  # backed against a bank.
  foreach {orientation halo} {R0 {1.0 0.3 0.0 0.3} MX {1.0 0.3 0.0 0.3}
    MY {0.0 0.3 1.0 0.3} R180 {0.0 0.3 1.0 0.3}} {
    set grid banks_$orientation
    define_pdn_grid -name $grid -macro -cells [list $bank_master] -orient $orientation \
      -voltage_domains CORE -halo $halo
    add_pdn_stripe -grid $grid -layer M5 -width 0.216 -spacing 0.072 -pitch 10.8 -offset 2.016
    add_pdn_stripe -grid $grid -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0
    add_pdn_connect -grid $grid -layers {M4 M5}
    add_pdn_connect -grid $grid -layers {M5 M6}
    add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch {0.34 0.08} -dont_use_vias {^M7_M6$|^VIA67}
  }

  # List macros: their 6 um M4 rails always cross a pair of the channel's M5
  # straps, 5.4 um apart
  define_pdn_grid -name lists -macro -cells [list $list_master] -voltage_domains CORE \
    -halo {1.0 1.0 1.0 1.0}
  add_pdn_stripe -grid lists -layer M5 -width 0.216 -spacing 0.072 -pitch 2.88 -offset 0.48
  add_pdn_stripe -grid lists -layer M6 -width 0.288 -spacing 0.096 -pitch 2.8 -offset 0.4
  add_pdn_connect -grid lists -layers {M4 M5}
  add_pdn_connect -grid lists -layers {M5 M6}
  add_pdn_connect -grid lists -layers {M6 M7} -cut_pitch {0.34 0.08} -dont_use_vias {^M7_M6$|^VIA67}

  # Tiles: their M6 straps are their supply pins, met by the M7 straps,
  # here a pair every 2.72 um, since the tiles draw most of the current.
  # The offset of each orientation puts the strap edges on the 32 nm grid.
  foreach {orientation offset} {R0 0.8 MY 0.79} {
    set grid tiles_$orientation
    define_pdn_grid -name $grid -macro -cells [list $tile_master] -orient $orientation \
      -voltage_domains CORE -halo {1.0 0.3 1.0 0.3}
    add_pdn_stripe -grid $grid -layer M7 -width 0.288 -spacing 0.16 -pitch 2.72 -offset $offset
    add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch {0.34 0.08} -dont_use_vias {^M7_M6$|^VIA67}
    add_pdn_connect -grid $grid -layers {M7 M8} -max_rows 6 -max_columns 2
  }
}
