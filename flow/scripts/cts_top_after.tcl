# Top clock tree repairs

# Buffer the tree's long wires before anything is balanced. Around the tiles
# the builder leaves branch buffers far from their loads (a level-4 net of
# r12's tree ran 393 um, with 253 ps of wire delay at FF), and a wire's delay
# does not shrink with the cells' at FF, so such a branch balanced at SS
# came over 200 ps late at FF.
repair_clock_nets -max_wire_length $clock_max_wire
source flow/scripts/cts_leaf_split.tcl

source flow/scripts/cts_tile_tree.tcl

# Drive the clock port's net from a strong buffer at the port. The port's
# driver is modelled as a BUFx2 (the constraints' set_driving_cell), and in
# r27 it drove 45 um of wire to the trees' roots, 103.4 ps of slew at
# tile_clock_root/A at SS. A buffer there delays both trees alike.
set units [$block getDbUnitsPerMicron]
set clock_term [$block findBTerm $balance_clock]
set term_box [$clock_term getBBox]
set core_box [$block getCoreArea]
set drive_x [expr {max([$core_box xMin], min([$core_box xMax], ([$term_box xMin] + [$term_box xMax]) / 2)) / double($units)}]
set drive_y [expr {max([$core_box yMin], min([$core_box yMax], ([$term_box yMin] + [$term_box yMax]) / 2)) / double($units)}]
# The buffer goes in by the database, since the tree builder's estimates
# are out of date by now (insert_buffer stopped with EST-0104)
set port_net [$clock_term getNet]
set port_loads [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set port_drive [odb::dbInst_create $block [[ord::get_db] findMaster $clock_port_buffer] clock_port_drive]
$port_drive setLocation [expr {round($drive_x * $units)}] [expr {round($drive_y * $units)}]
$port_drive setPlacementStatus PLACED
# The net takes a name of its own: one that equals an instance's makes the
# SPEF reader take the net's inner nodes for the instance's pins
set drive_net [odb::dbNet_create $block clock_port_drive_net]
$drive_net setSigType CLOCK
foreach iterm $port_loads {
  $iterm disconnect
  $iterm connect $drive_net
}
[$port_drive findITerm A] connect $port_net
[$port_drive findITerm Y] connect $drive_net
puts [format "clock tree: %s drives the clock port's loads from (%.1f, %.1f) um" $clock_port_buffer $drive_x $drive_y]

# Legalize the long-wire buffers, leaf buffers, tiles' tree and moved gates
# before anything is measured. In r26's tree stage the balance measured them
# where the tree builder and repair had set them, some on the tiles, and the
# first legalization after it moved 73 clock cells more than 5 um.
detailed_placement
source flow/scripts/cts_balance.tcl
detailed_placement
estimate_parasitics -placement
source flow/scripts/cts_gate_taps.tcl

# Report the gates left off the target
foreach sink $sinks {
  set late [expr {[balance_sink_arrival $sink] - $target}]
  if {abs($late) > 2 * $gate_tolerance} {
    puts [format "clock balance: %s %+.1f ps from the target, %d registers" [[$sink getInst] getName] $late [llength $sink_pins($sink)]]
  }
}

# Move each SRAM's clock gate beside the SRAM's clock pin, drive the pin from
# a buffer there, and hang the gate on the tree. Left where placement put it,
# u_history_0's gate drove 60 um of wire to its SRAM in r27 (107.5 ps at the
# pin at SS), and a BUFx4 gave 85 ps even beside the pin (25 fF of clock pin).
set sram_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [[$inst findITerm CLK] getNet] ne "NULL"} {
    continue
  }
  set sram_clock ""
  foreach pin [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$pin isInputSignal] && [[[$pin getInst] getMaster] isBlock]} {
      set sram_clock $pin
    }
  }
  if {$sram_clock eq ""} {
    error "clock tree: [$inst getName] drives no SRAM clock pin"
  }
  set box [$sram_clock getBBox]
  set macro_box [[$sram_clock getInst] getBBox]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$box xMax]} {
    set gate_x [expr {[$macro_box xMin] - 4 * $units}]
  } else {
    set gate_x [expr {[$macro_box xMax] + 2 * $units}]
  }
  $inst setLocation $gate_x $pin_y
  lappend sram_gates $inst
  puts [format "clock tree: %s beside %s/clk at (%.1f, %.1f) um" [$inst getName] \
    [[$sram_clock getInst] getName] [expr {$gate_x / double($units)}] [expr {$pin_y / double($units)}]]
}
estimate_parasitics -placement
foreach inst $sram_gates {
  balance_buffer_gate $inst $sram_gate_buffer
}
set balance_target $target
source flow/scripts/cts_macros_attach.tcl
# The attach script names its own target
set target $balance_target

# Settle the sinks again with pads alone, since the gates load the taps that
# they hang on: in r26's tree stage the attach took 16 sinks more than 10 ps
# off the target on estimates.
set moving_passes $top_balance_passes
set top_balance_passes 0
source flow/scripts/cts_gate_taps.tcl
set top_balance_passes $moving_passes

# Fix every cell of the register and tile trees in place, so that the
# legalizations after this stage do not move the balanced tree
# (leaf_clock_nets comes from cts_leaf_split.tcl)
set fixed 0
foreach net [leaf_clock_nets [[$block findBTerm $balance_clock] getNet]] {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    [$driver getInst] setPlacementStatus FIRM
    incr fixed
  }
}
puts "clock tree: $fixed clock cells fixed in place"
