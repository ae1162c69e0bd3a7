# Top clock tree repairs

source flow/scripts/cts_tile_tree.tcl
source flow/scripts/cts_balance.tcl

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
