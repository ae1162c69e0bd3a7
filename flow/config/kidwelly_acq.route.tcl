# Top clock tree and routing settings

# Clock tree
set clock_wire_layer M5
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_cluster_size 24
set cts_cluster_diameter 20

# SRAM clocks lead their launching flops by 60 ps at the fast corner
set cts_before_script flow/scripts/cts_macros_detach.tcl
set cts_after_script flow/scripts/cts_macros_attach.tcl
set sram_clock_lead 60
set sram_tap_distance 80

# Hold margin
set hold_margin 2
set max_hold_buffer_percent 40

# Global route capacity by layer
set routing_adjustments {M2 0.5 M3 0.35 M4 0.2 M5 0.15 M6 0.15 M7 0.15}

# Fill
set fill_cells {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R
  DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
