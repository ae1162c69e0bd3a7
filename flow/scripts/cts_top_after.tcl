# Top clock tree repairs

source flow/scripts/cts_balance.tcl

# Drive each SRAM clock pin from a buffer beside its gate, and hang the gate on the tree
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] eq "NULL"} {
    balance_buffer_gate $inst $sram_gate_buffer
  }
}
source flow/scripts/cts_macros_attach.tcl
