# Kit views for synthesis and layout

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set liberty_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# Threshold flavours in use. The first gives the flops, taps, ties and clock
# buffers. SLVT is kept out until timing asks for it, to hold its share of
# cells under the specification's limit.
set vt_flavours {R L}

# corner name to the kit's file tag
set corner_tags {slow SS fast FF typical TT}

proc liberty_files {corner {flavours ""}} {
  global liberty_dir vt_flavours corner_tags
  if {$flavours eq ""} {
    set flavours $vt_flavours
  }
  set tag [dict get $corner_tags $corner]
  set files {}
  foreach flavour $flavours {
    lappend files \
      $liberty_dir/asap7sc7p5t_AO_${flavour}VT_${tag}_nldm_211120.lib.gz \
      $liberty_dir/asap7sc7p5t_INVBUF_${flavour}VT_${tag}_nldm_220122.lib.gz \
      $liberty_dir/asap7sc7p5t_OA_${flavour}VT_${tag}_nldm_211120.lib.gz \
      $liberty_dir/asap7sc7p5t_SIMPLE_${flavour}VT_${tag}_nldm_211120.lib.gz \
      $liberty_dir/asap7sc7p5t_SEQ_${flavour}VT_${tag}_nldm_220123.lib
  }
  return $files
}

proc sequential_liberty {corner} {
  global liberty_dir vt_flavours corner_tags
  set tag [dict get $corner_tags $corner]
  return $liberty_dir/asap7sc7p5t_SEQ_[lindex $vt_flavours 0]VT_${tag}_nldm_220123.lib
}

proc lef_files {} {
  global lef_dir vt_flavours
  set files [list $lef_dir/asap7_tech_1x_201209.lef]
  foreach flavour $vt_flavours {
    lappend files $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  return $files
}

# Cells kept out of mapping and repair. Fractional drives crowd the pins,
# scan and gating cells are placed on purpose only, and DFFHQx4 and the
# latches have no scan twin. The AND-OR and OR-AND cells of five or more
# inputs (AO221 and the like) have four to seven input pins side by side,
# 54 nm apart, each reaching only two or three M2 tracks. The router puts
# neighbouring pins' M1-M2 vias on one track, where their M2 pads stand
# 26 nm apart against the 31 nm end-to-end spacing, and did not clear them:
# inside AO221x1 and AO32x1 lay 1,391 of the 1,837 such gaps after the
# third pass of the tile's detailed route (run record Tile back end,
# Pass 10).
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DFFASRHQNx1_* DHLx* DLLx*
  AO221x*_ASAP7* AO222x*_ASAP7* AO32x*_ASAP7* AO322x*_ASAP7* AO33x*_ASAP7*
  AO331x*_ASAP7* AO332x*_ASAP7* AO333x*_ASAP7* OA222x*_ASAP7* OA33x*_ASAP7*
  OA331x*_ASAP7* OA332x*_ASAP7* OA333x*_ASAP7*
}

# Named cells of the first flavour
set cell_suffix _ASAP7_75t_[lindex $vt_flavours 0]
set tap_cell TAPCELL$cell_suffix
set tie_high_cell TIEHIx1$cell_suffix
set tie_low_cell TIELOx1$cell_suffix
