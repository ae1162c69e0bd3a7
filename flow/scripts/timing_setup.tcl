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

# Read a routed level's parasitics at both corners, and stop on a warning of
# the SPEF reader. In r30's top the clock port's buffer and its net had one
# name, and in every session after detailed routing the reader rejected 120
# of that net's nodes a corner (STA-1652). Those sessions then timed the
# design unlike the final stage and sign-off: the routed ECO's last report
# read setup +0.3 ps and hold +1.6 ps where the final stage, on the same
# routes with the net renamed, read -8.5 ps and -3.8 ps.
proc read_parasitics {spef} {
  utl::teeStringBegin
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  set messages [utl::teeStringEnd]
  set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-\d+\].*$} $messages]
  if {$warnings ne {}} {
    error "parasitics: [llength $warnings] warnings reading $spef, the first: [lindex $warnings 0]"
  }
}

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
