# Top clock sinks off the register tree

source flow/scripts/cts_macros_detach.tcl

# Give the tiles' clock pins a tree of their own from a buffer at the clock
# port, so that the tree builder neither balances the tiles by their latest
# register nor loads the register tree with them. The top's registers are
# then delayed to meet the tiles' port registers. The buffer is named apart
# from the tree builder's, whose nets it does not buffer again (CTS-0105).
set balance_blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "acq_tile"} {
    lappend balance_blocks [$inst findITerm clk_core]
  }
}
set port_box [[$block findBTerm $balance_clock] getBBox]
set units [$block getDbUnitsPerMicron]
insert_buffer -net [sta::find_net [[[$block findBTerm $balance_clock] getNet] getName]] \
  -load_pins [lmap pin $balance_blocks {sta::find_pin "[[$pin getInst] getName]/[[$pin getMTerm] getName]"}] \
  -buffer_cell $tile_root_buffer -location [list [expr {[$port_box xMax] / double($units) + 2.0}] [expr {[$port_box yMin] / double($units)}]] \
  -buffer_name tile_clock_root -net_name tile_clock
set balance_blocks_root [[[[lindex $balance_blocks 0] getNet] getFirstOutput] getInst]
puts "clock tree: [llength $balance_blocks] tile clock pins on their own tree"
