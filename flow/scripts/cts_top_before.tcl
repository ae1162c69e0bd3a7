# Top clock sinks off the tree

source flow/scripts/cts_macros_detach.tcl

# Detach each tile's clock pin, so that the tree builder does not balance
# the tile by its latest register, and tap it after the tree
set balance_blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "acq_tile"} {
    set pin [$inst findITerm clk_core]
    $pin disconnect
    lappend balance_blocks $pin
  }
}
puts "clock tree: [llength $balance_blocks] tile clock pins detached"
