# Clock insertion delay of the top's port registers, for the integration notes
#
# Reads the top's final netlist and extraction at one corner (CORNER), with
# the tiles' timing views of that corner, the clocks propagated and the OCV
# derate taken off, and prints the mean, least and greatest arrival from the
# clock port to the clock pins of each group of port registers: the tap
# capture flops, the result flops and the register port's flops.
#   LEVEL=kidwelly_acq CORNER=SS SIGNOFF_MODE=func BUILD=... BUILD_DIR=... LIB_DIR=... \
#     SDC_FILE=constraints/kidwelly_acq.sdc openroad -exit flow/scripts/insertion_delay.tcl

source flow/config/platform.tcl
source flow/config/$::env(LEVEL).tcl
set build $::env(BUILD_DIR)
set corner $::env(CORNER)
suppress_message STA 1212
suppress_message STA 1111

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $block_lefs] {
  read_lef $lef
}
foreach lib [concat [set libs_$corner] $macro_libs] {
  read_liberty $lib
}
read_verilog $build/6_final.v
link_design $top
read_spef $build/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_timing_derate

# Arrival at each register's clock pin, from its clock port's own arrival
proc insertion_group {label clock_port registers} {
  set start [get_property [sta::find_pin $clock_port] arrival_max_rise]
  set arrivals {}
  foreach register $registers {
    set pin [get_pins -quiet [get_full_name $register]/CLK]
    if {$pin ne ""} {
      lappend arrivals [expr {[get_property $pin arrival_max_rise] - $start}]
    }
  }
  if {$arrivals eq {}} {
    error "insertion delay: no register in the group $label"
  }
  puts [format "insertion delay: %s %s, %s, %d registers, mean %.0f ps (%.0f to %.0f)" \
    $::top $::corner $label [llength $arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# The registers that reach the given outputs
proc insertion_sources {ports} {
  return [lsort -unique [lmap pin [get_fanin -to $ports -startpoints_only -flat] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} continue
    get_full_name $cell
  }]]
}

insertion_group "tap capture flops" clk_core [get_cells -hierarchical {u_capture.g_plane*.plane_q*}]
insertion_group "result flops" clk_core [get_cells [insertion_sources [get_ports {res_valid res_data[*]}]]]
insertion_group "register port flops" clk_cfg [get_cells [insertion_sources [get_ports {reg_ack reg_rdata[*]}]]]
