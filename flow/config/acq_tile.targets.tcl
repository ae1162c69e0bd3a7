# Tile floorplan and scan targets

# Outline near-square, height over width 1.2
set outline_ratio 1.2
set outline_ratio_tolerance 0.02

# Outline fixed at RTL freeze, and the specification's area goal
set fixed_die {90.3 107.928}
set max_die_area 9746

# Utilization of the scan netlist in the floorplan, 52% with one point of rounding
set max_check_utilization 53.0

# Pin sides, first match wins
set pin_sides {
  {scan_* north}
  {* west}
}

# No macros in the tile
set macro_orientations {}
set macro_keepout 0

# Routing layers
set max_signal_layer M6

# Scan chains
set scan_chains 24
set max_chain_length 300
