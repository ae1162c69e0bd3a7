# Top clock tree and routing settings

# Clock tree
# Every root, a clock gate's output included, gets a BUFx4, because a BUFx12
# loads an ICGx1 to over 110 ps of slew at SS.
set clock_wire_layer M5
set cts_root_buffer BUFx4_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_cluster_size 24
set cts_cluster_diameter 20

# The tree is built without insertion delays. The SRAM gates are detached
# first, and the tiles' clock pins get a tree of their own from a buffer at
# the clock port. After the tree, the top's registers are delayed to meet the
# tiles' port registers, at their latency from the tile's final run, and each
# clock gate is tapped where its registers do (doc/plan.rst, Clock tree).
set cts_arguments -no_insertion_delay
set cts_before_script flow/scripts/cts_top_before.tcl
set cts_after_script flow/scripts/cts_top_after.tcl
set balance_clock clk_core
set sram_gate_buffer BUFx4_ASAP7_75t_L
set gate_tap_port 0
set gate_tap_distance 25
set tile_root_buffer BUFx12_ASAP7_75t_L
set tap_capacity 2
set gate_tolerance 10
set balance_max_levels 6
foreach corner {SS TT FF} {
  source $::env(BUILD)/acq_tile/clock_latency_$corner.tcl
}

# SRAM clocks lead their launching flops by 60 ps at the fast corner
set sram_clock_lead 60
set sram_tap_distance 80

# Hold margin
# Repair adds at most 5% of the cells as hold buffers, because the tree
# leaves the tiles' clock pins early enough that full repair took 14,867
# buffers at the tile edges and still left 3,415 endpoints.
set hold_margin 2
set max_hold_buffer_percent 5

# No repair on the global routes or on the routed database yet, because the
# incremental global route stopped with GRT-0229 (an edge usage of 65535) in
# the first repair, and the hold misses that the tree leaves need a better
# tree rather than buffers
set routed_repair 0

# Global route capacity by layer
set routing_adjustments {M2 0.5 M3 0.35 M4 0.2 M5 0.15 M6 0.15 M7 0.15}
