# Timing view load check

source flow/config/platform.tcl
source flow/config/$::env(LEVEL).tcl
set view_dir $::env(VIEW_DIR)

# Read a nominal condition from a Liberty file's header
proc nominal {path key} {
  set file [open $path]
  set text [read $file 20000]
  close $file
  if {![regexp "$key\\s*:\\s*(\[-0-9.\]+)" $text -> value]} {
    error "views: $path has no $key"
  }
  return $value
}

# Link the netlist alone, for its ports
suppress_msg 198
read_verilog $view_dir/$top.v
link_design $top
set ports {}
foreach port [get_ports *] {
  lappend ports [get_full_name $port]
}

# Read each corner's view in turn and match it to the ports and the cells' corner
# The views list the supply pins as plain pins without timing.
set supplies {VDD VSS}
set errors {}
set found {}
foreach corner {SS TT FF} {
  set library ${top}_[string tolower $corner]
  set path $view_dir/$library.lib
  read_liberty $path
  set cell [get_lib_cells -quiet $library/$top]
  if {$cell eq ""} {
    lappend errors "$library.lib has no cell $top"
    continue
  }

  set pins {}
  foreach pin [get_lib_pins $library/$top/*] {
    if {![$pin is_bus]} {
      lappend pins [get_full_name $pin]
    }
  }
  foreach port $ports {
    if {$port ni $pins} {
      lappend errors "$library.lib has no pin $port"
    }
  }
  foreach pin $pins {
    if {$pin ni $ports && $pin ni $supplies} {
      lappend errors "$library.lib has a pin $pin that the netlist lacks"
    }
  }

  set arcs 0
  foreach arc_set [$cell timing_arc_sets] {
    incr arcs [llength [$arc_set timing_arcs]]
  }
  if {$arcs == 0} {
    lappend errors "$library.lib has no timing arcs"
  }

  set cell_lib [lindex [set libs_$corner] 0]
  set voltage [nominal $path nom_voltage]
  set temperature [nominal $path nom_temperature]
  if {$voltage != [nominal $cell_lib nom_voltage] || $temperature != [nominal $cell_lib nom_temperature]} {
    lappend errors "$library.lib is at $voltage V, $temperature C, the $corner cells at\
      [nominal $cell_lib nom_voltage] V, [nominal $cell_lib nom_temperature] C"
  }
  lappend found "$corner ($voltage V, $temperature C, $arcs arcs)"
}

if {$errors ne {}} {
  error "views: [join $errors "\n  "]"
}

# Write the summary
set summary "Liberty ${top}_ss.lib, _tt.lib, _ff.lib: OpenSTA read_liberty, each with cell $top and\
  the [llength $ports] ports of $top.v, [join $found {, }]"
set file [open $::env(VIEW_REPORT) w]
puts $file $summary
close $file
puts "views: $summary"
