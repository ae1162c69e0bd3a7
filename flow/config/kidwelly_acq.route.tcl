# Top clock tree and routing settings

# Clock tree
# Every root, a clock gate's output included, gets a BUFx4, because a BUFx12
# loads an ICGx1 to over 110 ps of slew at SS.
set clock_wire_layer M5
set cts_root_buffer BUFx4_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_cluster_size 24
set cts_cluster_diameter 20
# Longest clock wire without a buffer, some 6 ps on M5
set clock_max_wire 60
# Buffer for each group of registers that a spread leaf net is cut into
set clock_leaf_buffer BUFx4_ASAP7_75t_L

# The tree is built without insertion delays, with the SRAM gates and the
# tiles' clock pins detached. After it, the tiles get a tree of their own, a
# buffer at each tile row and a repeater every 100 um, the top's registers
# are delayed to meet the tiles' port registers, at their latency from the
# tile's final run, and each clock gate is tapped where its registers do
# (doc/plan.rst, Clock tree).
set cts_arguments -no_insertion_delay
set cts_before_script flow/scripts/cts_top_before.tcl
set cts_after_script flow/scripts/cts_top_after.tcl
set balance_clock clk_core
# The buffer before each SRAM's clock pin (25 fF): a BUFx4 gave 85 ps at SS
set sram_gate_buffer BUFx12_ASAP7_75t_L
# The buffer at the clock port, ahead of both trees
set clock_port_buffer BUFx16f_ASAP7_75t_L
set gate_tap_port 0
set gate_tap_distance 100
set tile_tree_root {INVx6_ASAP7_75t_L INVx13_ASAP7_75t_L}
set tile_tree_cell BUFx16f_ASAP7_75t_L
# In r21's routed top a 150 um span of the tiles' tree reached its next
# BUFx16f at 127.8 ps of slew at SS (tile_clock_branch_1_1/A), over the SDC's
# 80 ps; the span's wire is some 2.9 kohm and 26 fF on M5 at 150 um, 1.9 kohm
# and 17 fF at 100 um
set tile_tree_span 100
set tap_capacity 2
set gate_tolerance 10
set balance_max_levels 10
# Every gate and ungated cluster left off the target is tapped early and
# delayed by buffers before it, in passes over all sinks at once, as an SRAM
# gate that leads by too much is (cts_gate_taps.tcl)
set gate_pad_cell BUFx2_ASAP7_75t_L
set gate_pad_step 18
set gate_pad_levels 24
set gate_early_tap_distance 150
set gate_pad_span 320
set top_balance_passes 8
# Passes after those that only add and take off pads, which move no other sink
set top_balance_settle_passes 3
# Weight of a sink's distance from the target at FF, against SS
set top_balance_fast_weight 0.5
# Wire delay to a sink's clock pin in ps per square um: half of M5's 19.3
# ohm/um times its 0.172 fF/um (the platform's layer values)
set gate_tap_wire 1.66e-3
# Delay of a repeater on a moved sink's tap wire, a BUFx4 driving up to 60 um
# and the next repeater, at SS on estimated wires, less the span's own wire
# term: 40 to 50 ps a repeater over 27 to 60 um in a trial of the tree stage
# on r21's placement at 1c8a0b2, which had counted 28 ps and left g_row[3]'s
# gate +35.5 ps late after the settling passes
set clock_hop_delay 44
foreach corner {SS TT FF} {
  source $::env(BUILD)/acq_tile/clock_latency_$corner.tcl
}

# SRAM clocks lead their launching flops by 60 ps at the fast corner
set sram_clock_lead 60
set sram_tap_distance 120

# Hold margin
# Repair may add up to 30% of the cells as hold buffers. The top's input
# ports have no minimum delay against the registers' mean arrival, so each
# of the 1,536 capture-plane inputs needs 15 to 25 ps at FF, and r13's tree
# found 3,418 endpoints under the margin: a cap of 15% stopped repair with
# -70.5 ps left. The margin covers the 2.8 ps by which sign-off read the
# tile's FF hold below the flow's report in r12.
set hold_margin 5
set max_hold_buffer_percent 30

# Repair on the global routes and on the routed database
set routed_repair 1
set eco_repair 1

# Balance the clock sinks again on the extracted routes, before hold repair
# there (eco_clock.tcl), a pad each 20 ps off the target: r25's 526 routed
# BUFx2 pads took 20.7 ps at SS and 11.3 ps at FF on the mean (18.5 to 33.2
# and 10.3 to 18.3), which the blend scales to 20 ps; planned at 17 ps, r25's
# balance left 138 sinks more than 10 ps late
set eco_clock_balance 1
set eco_clock_pad_step 20
# Clock-pin slew repair after the balance (eco_clock.tcl): a pin over the
# target at SS, 10 ps inside the SDC's 80, gets a repeater (BUFx12f) half way
# to its far loads if they lie over 50 um from their driver, else a stronger
# driver; two rounds, each routed and extracted
set clock_slew_target 70
set clock_slew_span 50
set clock_slew_repeater BUFx12f_ASAP7_75t_L
set clock_slew_rounds 2

# Global route capacity by layer
set routing_adjustments {M2 0.5 M3 0.35 M4 0.2 M5 0.15 M6 0.15 M7 0.15}
# Assign layers by resistance, so that long nets such as the tiles' scan
# feeds take M7 over the tiles and not M3 down the channel between the tile
# columns or along the east edge. Trial on r17's tree, global route without
# repair: worst slack -56.3 to -50.2 ps at SS, TNS -3,074 to -1,517 ps, no
# scan feed among the 20 worst endpoints (scan_in[161] to tile 6: first
# span 164 to 87 ps); the route took some 25 minutes in place of 4.
# The resistance-aware assignment serves the critical nets: with 1% of the
# nets taken as critical, a global route of r24's tree put tile 6's
# scan_in[20] feed spans on M7 over the tiles (122 and 120 um), where r24's
# route after repair had them on M3 and M5 down the spine (5:43 minutes for
# the route, from 3:51).
set global_route_arguments {-resistance_aware -critical_nets_percentage 1}
