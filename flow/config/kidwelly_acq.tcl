# Top-level settings

set top kidwelly_acq

# Synthesis, with the tiles and SRAMs as black boxes
set blackboxes {acq_tile fakeram7_64x256 fakeram7_128x64}
set macro_stubs [list \
  $platform_dir/verilog/fakeram7_64x256.sv \
  $platform_dir/verilog/fakeram7_128x64.sv]
set macro_libs [list \
  $platform_dir/lib/NLDM/fakeram7_64x256.lib \
  $platform_dir/lib/NLDM/fakeram7_128x64.lib]
set clock_period_ps 1000

# Scan swap, linking the tile by the abstract of its placed layout
set tile_views $::env(BUILD)/acq_tile/acq_tile
set macro_lefs [list \
  $platform_dir/lef/fakeram7_64x256.lef \
  $platform_dir/lef/fakeram7_128x64.lef]
# The tile's abstract for routing leaves M6 open, and the power grid script
# obstructs M6 over each tile at the top (tile_closed_layers)
set block_lefs [list ${tile_views}_route.lef]
set tile_closed_layers {M6}
set block_libs {}

# Tile timing views by corner
# Only the OpenROAD stages add them, because synthesis keeps the tile a
# black box and must not wait for the tile's layout.
if {[info commands read_db] ne ""} {
  lappend libs_SS ${tile_views}_ss.lib
  lappend libs_TT ${tile_views}_tt.lib
  lappend libs_FF ${tile_views}_ff.lib
}

# Floorplan columns and gaps, in um
# The die, twice as high as it is wide, is fixed at RTL freeze (doc/plan.rst,
# RTL freeze). The west strip and the spine share the width that the columns
# leave.
set die_size {250.02 500.04}
set core_margin 1.08
set west_strip 12.0
set spine 10.0
set channel 12.0
set row_gap 12.0
set history_gap 4.0
set south_band 26.0
set north_band 4.0
set macro_halo {2.16 1.08}
set pin_script flow/scripts/pins_top.tcl

# Power grid
set rail_pitch 0.54
set strap_pitch 5.4
set upper_strap_pitch 10.8
set mesh_pitch 21.6
# Straps keep 0.3 um clear of each tile's north edge. A scan pin under an M5
# strap needs 0.18 um to reach M4: the first M4 track clear of the tile's
# obstruction at 0.084 um, the via's M5 enclosure and the 0.072 um spacing
# to a wide strap.
set tile_pin_clearance 0.3

# Placement
# Repair counts the macros, which fill about three quarters of the core.
set place_density 0.55
# Repeaters on the tiles' scan feeds, one a tile row (flow/scripts/scan_feeds.tcl)
set place_scripts {flow/scripts/scan_feeds.tcl}
set scan_feed_cell BUFx6f_ASAP7_75t_R
set routing_layers M2-M7
set clock_routing_layers M4-M7
# Setup margin. Sign-off takes the port budgets' reference register at each
# corner alone, and the flow at both corners together: on r30's final top
# that moved the worst setup path from -8.5 ps in the flow to -8.7 ps.
set setup_margin 2
set max_utilization 90

# Scan chains of the top's own flops, first and last port of each clock's chains
# The tiles' chains run straight from scan_in[24t + c] to scan_out[24t + c].
set scan_chain_ranges {192 214 clk_core 215 215 clk_cfg}
set sync_first_stage {\.stage_1\$}
