# Slew budgets of the top's timing views

# As in acq_tile.views.tcl: the slews that the chip's drivers must keep to at
# the block's inputs, written as each pin's max_transition.
set view_slew_budgets {
  SS {* 80}
  TT {* 80}
  FF {* 50}
}
set view_clock_slews {
  SS {clk_core {20 40} clk_cfg {20 40}}
  TT {clk_core {12 40} clk_cfg {12 40}}
  FF {clk_core {12 30} clk_cfg {12 30}}
}
