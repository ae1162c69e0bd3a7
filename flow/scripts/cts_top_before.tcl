# Top clock sinks off the register tree

source flow/scripts/cts_macros_detach.tcl

# Detach each tile's clock pin, so that the tree builder neither balances the
# tile by its latest register nor loads the register tree with it; the tiles
# get a tree of their own after
set balance_blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "acq_tile"} {
    set pin [$inst findITerm clk_core]
    $pin disconnect
    lappend balance_blocks $pin
  }
}
puts "clock tree: [llength $balance_blocks] tile clock pins detached"
