# Clock latency of a level's port registers

source flow/config/platform.tcl
source flow/config/$::env(LEVEL).tcl
set build $::env(BUILD_DIR)
set corner $::env(CORNER)
set clock_port $::env(CLOCK_PORT)
suppress_message STA 1212
suppress_message STA 1111

# Load one corner, the final netlist and its parasitics
# with the macros' and the blocks' abstracts, which the top's netlist places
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

# Find the registers that a port reaches or that reach a port
set inputs {}
foreach port [all_inputs] {
  if {![string match "scan_*" [get_full_name $port]] && [get_full_name $port] ne $clock_port} {
    lappend inputs $port
  }
}
set registers [dict create]
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
  dict set registers [get_full_name [get_cells -of_objects $pin]] 1
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  dict set registers [get_full_name [get_cells -of_objects $pin]] 1
}

# Measure from the clock port's own arrival to each port register's clock pin
set start [get_property [sta::find_pin $clock_port] arrival_max_rise]
set latencies {}
foreach name [dict keys $registers] {
  set pin [get_pins -quiet $name/CLK]
  if {$pin ne "" && [string match SDF* [get_property [get_cells $name] ref_name]]} {
    lappend latencies [expr {[get_property $pin arrival_max_rise] - $start}]
  }
}
if {$latencies eq {}} {
  error "clock latency: no port register found"
}
set count [llength $latencies]
set mean [expr {[tcl::mathop::+ {*}$latencies] / $count}]
set all {}
foreach register [get_cells -hierarchical * -filter "ref_name=~SDF*"] {
  lappend all [expr {[get_property [get_pins [get_full_name $register]/CLK] arrival_max_rise] - $start}]
}
puts [format "clock latency: %s %s, %d port registers, mean %.1f ps, from %.1f to %.1f ps; all %d registers from %.1f to %.1f ps" \
  $top $corner $count $mean [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] \
  [llength $all] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]

# Write the mean for the level above
set handle [open $build/clock_latency_$corner.tcl w]
puts $handle "# Port registers' clock latency at $corner from $top's final netlist and parasitics"
puts $handle [format "dict set clock_latency %s %s %.1f" $top $corner $mean]
close $handle
