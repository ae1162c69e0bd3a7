# ASAP7 kit settings

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $::env(LIB_DIR)

# Physical views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R

# Timing views by corner, from the unpacked copies
set vt_flavours {LVT RVT SLVT}
set lib_groups {AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120
  SIMPLE_%s_%s_nldm_211120 SEQ_%s_%s_nldm_220123}
foreach corner {SS FF TT} {
  set libs_$corner {}
  foreach vt $vt_flavours {
    foreach group $lib_groups {
      lappend libs_$corner $lib_dir/asap7sc7p5t_[format $group $vt $corner].lib
    }
  }
}

# Flop and tie cells, in the first flavour
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set tie_low {TIELOx1_ASAP7_75t_L L}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set buffer_cell {BUFx2_ASAP7_75t_L A Y}

# Slew and capacitance repair aims this far inside the limits, in percent,
# since the estimates before routing read the long, many-load nets short:
# in r12 the tile's scan-enable nets met the 320 ps limit at placement and
# reached 363 ps at SS and 391 ps at FF once routed. Wires are buffered every
# 100 um, not the 151 um that repair derives, since r13's top routed the
# tiles' scan outputs to its edge in 150 um spans with 140 to 180 ps of wire
# delay and 540 ps of slew on the global routes.
set design_margins {-slew_margin 20 -cap_margin 20 -max_wire_length 100}

# Cells kept out of mapping and repair
# DFFHQx4 has no scan twin, and the fractional drives crowd the pins.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
