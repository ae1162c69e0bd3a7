# Top power grid

source flow/config/platform.tcl
source flow/config/$::env(LEVEL).tcl
set build $::env(BUILD_DIR)
read_db $build/3_floorplan.odb

# Connect cell, SRAM and tile supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails on M1 and M2 in the top's rows, and M5 and M6 straps over its cells and the SRAMs
# The tiles obstruct M1 to M6, so these layers stop at the tile edges.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Build M7 straps over the whole core, and the M8 and M9 mesh with the supply pins on M9
# The M6 to M7 vias keep a wider cut pitch, because the default array
# breaks the via spacing rule, and so do the M8 to M9 vias.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch $upper_strap_pitch -offset 1.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 2.0 -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 2.0 -pitch $mesh_pitch -offset 2.0
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Join the SRAMs' M4 supply pins to the M5 straps over them
define_pdn_grid -macro -name sram -voltage_domains CORE -cells {fakeram7_64x256 fakeram7_128x64}
add_pdn_connect -grid sram -layers {M4 M5}

# Land the M7 straps on the tiles' M6 supply pins
# The halo keeps the top's straps off each tile's north edge, where the scan
# pins leave on M5. Without it an M6 strap ran 0.1 um above tiles 4 and 5,
# with M5 straps dropped onto it over some of those pins, and the router
# shorted two of them to VSS for want of room for a via to M4.
define_pdn_grid -macro -name tile -voltage_domains CORE -cells acq_tile \
  -halo [list 0 0 0 $tile_pin_clearance]
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.34 0.08}

# Obstruct the layers over each tile that the tile's routing abstract leaves
# open, before the grid is built
# The grid generator takes a layer that the abstract leaves open as free, so
# with these obstructions added after it, r19's top had 140 M6 straps running
# through the tiles over the tiles' own M6 wires. Its sign-off found the LVS
# short of VDD, VSS and tile nets and the M6.S.1 and M6.AUX.3 markers there.
# Built over the obstructions, the M6 straps stop 0.12 to 0.35 um outside the
# tiles, and the grid still lands its 1,280 vias per supply on the tiles' M6
# pins.
#
# The obstruction stops 40 nm short of the tile's west and east edges. Flush
# with them, the detailed route of r16's top ended on two shorts of 3 by 32 nm
# where the M6 end of a clock net's via on the channel's first M5 track
# overhangs the edge (146.997 um, beside tiles 4 and 6); 40 nm leaves that
# end 37 nm from the obstruction, over M6's spacing of 32 nm. The tile's own
# M6 lies 44 nm or more inside those edges in r16's tile (the end of one wire,
# whose centre line stops at 60 nm; the supply pins at 1.08 um), so the band
# leaves no tile shape open, and it is too narrow for a wire with its spacing.
set tech [[ord::get_db] getTech]
set block [ord::get_db_block]
set inset [expr {round(0.04 * [$block getDbUnitsPerMicron])}]
set tile_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "acq_tile"} {
    lappend tile_boxes [$inst getBBox]
  }
}
if {[llength $tile_boxes] != 8} {
  error "power grid: found [llength $tile_boxes] tiles, expected 8"
}
foreach box $tile_boxes {
  foreach layer $tile_closed_layers {
    odb::dbObstruction_create $block [$tech findLayer $layer] [expr {[$box xMin] + $inset}] [$box yMin] \
      [expr {[$box xMax] - $inset}] [$box yMax]
  }
}

pdngen

# Obstruct M7 in a band along each tile's west and east edges, after the grid
# M7 stays open over the tiles, but M6 beneath it is closed, so a via down
# from an M7 track over a tile lands on the obstruction. The global router
# counts every M7 track of a cell that straddles the edge, and in r18's top
# its cell beside the tiles' east edge (146.49 to 147.06 um) lay 510 of its
# 570 nm over the tile: the detailed route ended on 13 shorts and 2 spacing
# markers on M6 against the tile obstruction, each the landing of a via from
# an M7 track over the tile (146.62 to 146.94 um), none on the east tiles'
# west edge, where the cell lies 84 nm over the tile. A band wider than the
# router's cell leaves it only the tracks beside the tile, where a via lands
# in the channel. Added before the grid, the bands would cut the M7 straps
# that cross them.
set m7_edge_band [expr {round(0.6 * [$block getDbUnitsPerMicron])}]
foreach box $tile_boxes {
  odb::dbObstruction_create $block [$tech findLayer M7] [$box xMin] [$box yMin] \
    [expr {[$box xMin] + $m7_edge_band}] [$box yMax]
  odb::dbObstruction_create $block [$tech findLayer M7] [expr {[$box xMax] - $m7_edge_band}] \
    [$box yMin] [$box xMax] [$box yMax]
}
puts "power grid: $tile_closed_layers obstructed over the 8 tiles before the grid, and M7 0.6 um inside their west and east edges"

# Give M8 and M9 the resistance of the extraction rules, which the kit's
# layers lack, so that the grid check can build its network
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Check that every supply pin reaches the grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build/4_pdn.odb
