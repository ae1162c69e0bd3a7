# Tile pins

set block [ord::get_db_block]
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]

# Collect ports by interface
set west_ports {}
set north_ports {}
set clock_ports {}
foreach port [$block getBTerms] {
  set name [$port getName]
  switch -glob $name {
    clk_core - rst_core_n { lappend clock_ports $name }
    scan_* { lappend north_ports $name }
    default { lappend west_ports $name }
  }
}

# Place broadcast and report pins west, clock and reset at mid-height, scan north
set_io_pin_constraint -pin_names $clock_ports \
  -region left:[expr {$middle - 1.0}]-[expr {$middle + 1.0}]
set_io_pin_constraint -pin_names $west_ports -region left:*
set_io_pin_constraint -pin_names $north_ports -region top:*
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -corner_avoidance 2.0 -min_distance 0.096
