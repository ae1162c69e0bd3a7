# Timing setup

# Silence the kit's Liberty faults: arcs from output pins, and arcs
# that the fast RVT view lacks
suppress_message STA 1212
suppress_message STA 1111

# Load the slow and fast corners
define_corners slow fast
foreach lib [concat $libs_SS $macro_libs] {
  read_liberty -corner slow $lib
}
foreach lib [concat $libs_FF $macro_libs] {
  read_liberty -corner fast $lib
}

# Read the constraints, and stop on a command warning, such as a name that matches nothing
# The Liberty and netlist readers' own warnings are numbered from 1000 up.
proc read_constraints {} {
  utl::teeStringBegin
  read_sdc $::env(SDC_FILE)
  set messages [utl::teeStringEnd]
  set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-0\d+\].*$} $messages]
  if {$warnings ne {}} {
    error "constraints: [join $warnings "\n"]"
  }
}
read_constraints

# Apply 5% OCV on cells and wires
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Estimate wires on the routing layers
source $platform_dir/setRC.tcl
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_dont_use $dont_use

# Repair hold with margin at both corners, and go on when repair reaches its
# buffer limit, so that the run still reaches the layout and sign-off reports
# what is left
proc repair_hold {} {
  global hold_margin max_utilization max_hold_buffer_percent
  if {[catch {repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization \
      -max_buffer_percent $max_hold_buffer_percent} message]} {
    if {![string match "*RSZ-0060*" $message]} {
      error $message
    }
    puts "hold repair: stopped at the limit of $max_hold_buffer_percent% buffers, \
      [format %.1f [worst_slack -min]] ps left"
  }
}
