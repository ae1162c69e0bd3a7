# SRAM clock gates off the tree

# Detach the clock input of every gate that clocks an SRAM, so that the tree
# builder neither balances the SRAMs with the tiles nor with the flops.
set block [ord::get_db_block]
set detached 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set clocks_sram 0
  foreach load [[$inst findITerm GCLK] getNet] {
    foreach pin [$load getITerms] {
      if {[[[$pin getInst] getMaster] isBlock] && [string match fakeram* [[[$pin getInst] getMaster] getName]]} {
        set clocks_sram 1
      }
    }
  }
  if {$clocks_sram} {
    [$inst findITerm CLK] disconnect
    incr detached
  }
}
puts "clock tree: $detached SRAM clock gates detached"
