# Top clock tree repairs

source flow/scripts/cts_macros_attach.tcl
source flow/scripts/cts_gates_balance.tcl
