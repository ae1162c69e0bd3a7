# Top floorplan and scan targets

# Outline a 2:1 rectangle, long edges west and east
set outline_ratio 2.0
set outline_ratio_tolerance 0.01

# Outline fixed at RTL freeze, and the specification's area goal
set fixed_die {250.02 500.04}
set max_die_area 125021

# Utilization of the top's own free area
set max_check_utilization 70.0

# Pin sides, first match wins
set pin_sides {
  {scan_* north}
  {reg_* south}
  {clk_cfg south}
  {rst_cfg_n south}
  {* west}
}

# Macro orientations: history R0 with pins west, tile column A mirrored, column B as drawn
set macro_orientations {
  {^u_history_[0-5] R0}
  {^g_tile[^0-9]+[0246][^0-9] MY}
  {^g_tile[^0-9]+[1357][^0-9] R0}
}
set macro_keepout 4.0

# Channels between tiles
set channel_max 12.0

# Routing layers
set max_signal_layer M7

# Scan chains of the top's own flops
set scan_chains 24
set max_chain_length 300
