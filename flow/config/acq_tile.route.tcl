# Correlator tile clock tree and routing settings

# Clock tree
# Every root, a clock gate's output included, gets a BUFx4, because a BUFx12
# loads an ICGx1 to over 110 ps of slew at SS.
set clock_wire_layer M5
set cts_root_buffer BUFx4_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_cluster_size 24
set cts_cluster_diameter 20

# The tree is built without insertion delays and then balanced: each clock
# gate is tapped where its registers meet one target arrival, and the
# ungated registers are delayed to it by buffer levels (doc/plan.rst, Clock
# tree)
set cts_arguments -no_insertion_delay
set cts_after_script flow/scripts/cts_balance.tcl
set balance_clock clk_core
set gate_tap_port 0
set gate_tap_distance 25
set tap_capacity 2
set gate_tolerance 10
# Give a gate a stronger drive when its subtree root lies farther than this, in um
set gate_root_distance 4
# Slew limit inside the gates' subtrees on placement parasitics at SS, the
# SDC's clock-path limit, and the stronger buffer for each tree buffer
set subtree_slew_limit 80
set subtree_drive_steps {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set balance_max_levels 4

# Hold margin inside the tile, since flat hold reads a few ps worse than the
# tile alone, and r12's sign-off read FF hold 2.8 ps below the flow's last
# report (+0.5 ps against +3.3 ps at a margin of 6)
set hold_margin 10
set max_hold_buffer_percent 40

# Repair on the global routes and on the routed database
set routed_repair 1
set eco_repair 1

# Global route capacity by layer
set routing_adjustments {M2 0.5 M3 0.35 M4 0.2 M5 0.15 M6 0.15}
