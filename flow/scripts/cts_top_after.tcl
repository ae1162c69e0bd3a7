# Top clock tree repairs

# Buffer the tree's long wires before anything is balanced. Around the tiles
# the builder leaves branch buffers far from their loads (a level-4 net of
# r12's tree ran 393 um, with 253 ps of wire delay at FF), and a wire's delay
# does not shrink with the cells' at FF, so such a branch balanced at SS
# came over 200 ps late at FF.
repair_clock_nets -max_wire_length $clock_max_wire
source flow/scripts/cts_leaf_split.tcl

source flow/scripts/cts_tile_tree.tcl
source flow/scripts/cts_balance.tcl
source flow/scripts/cts_gate_taps.tcl

# Report the gates left off the target
foreach sink $sinks {
  set late [expr {[balance_sink_arrival $sink] - $target}]
  if {abs($late) > 2 * $gate_tolerance} {
    puts [format "clock balance: %s %+.1f ps from the target, %d registers" [[$sink getInst] getName] $late [llength $sink_pins($sink)]]
  }
}

# Drive each SRAM clock pin from a buffer beside its gate, and hang the gate on the tree
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] eq "NULL"} {
    balance_buffer_gate $inst $sram_gate_buffer
  }
}
source flow/scripts/cts_macros_attach.tcl
