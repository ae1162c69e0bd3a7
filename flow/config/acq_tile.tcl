# Correlator tile settings

set top acq_tile

# Synthesis
set blackboxes {}
set macro_stubs {}
set macro_libs {}
set macro_lefs {}
set block_lefs {}
set block_libs {}
set clock_period_ps 1000

# Floorplan
# Outline fixed at RTL freeze (doc/plan.rst, RTL freeze): the core was sized
# from the 24-slot scan netlist at 52% utilization with height over width 1.2,
# plus a 1.08 um margin, and is now a figure, so that a netlist change moves
# neither the tile nor its sites in the top
set die_area {0 0 90.3 107.928}
set core_area {1.08 1.08 89.22 106.848}
set pin_script flow/scripts/pins_tile.tcl
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Bit slices, top row first
set slice_instance {g_slot\[(\d+)\]\.u_slot\.(seg_i_q|seg_q_q|hold_i_q|hold_q_q|metric_q)\[(\d+)\]}
set slice_registers {seg_i_q 13 seg_q_q 13 hold_i_q 13 hold_q_q 13 metric_q 32}
set slice_centre_y 0.5

# Power grid
set rail_pitch 0.54
set strap_pitch 5.4

# Placement
set place_density 0.62
set routing_layers M2-M6
# The top reads an abstract open on M6 and obstructs M6 over the tiles itself,
# so that its global router finds M7 over them (flow/scripts/abstract_lef.tcl)
set abstract_open_layers {M6}
set clock_routing_layers M4-M6
set setup_margin 0
set max_utilization 70

# Scan chains, first and last port of each clock's chains
set scan_chain_ranges {0 23 clk_core}
set sync_first_stage {\.stage_1\$}
