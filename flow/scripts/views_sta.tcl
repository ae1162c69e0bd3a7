# Netlist, parasitics and constraints load check

source flow/config/platform.tcl
source flow/config/$::env(LEVEL).tcl
set view_dir $::env(VIEW_DIR)
set mode $::env(SIGNOFF_MODE)
set corner [string toupper $::env(CORNER)]

# Run a reader and fail on any warning that it gives beyond the allowed ones
proc read_clean {allowed args} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $args} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    error "views: $args: $message"
  }
  set warnings {}
  foreach line [split $text "\n"] {
    if {[regexp {^(Warning|Error)} $line] && ![regexp $allowed $line]} {
      lappend warnings $line
    }
  }
  if {$warnings ne {}} {
    error "views: $args\n  [join [lrange $warnings 0 19] "\n  "]\n  [llength $warnings] in all"
  }
  return $text
}

# Silence the kit's Liberty faults: arcs from output pins, and arcs
# that the fast RVT view lacks
suppress_msg 1212 1111

# Load the cells, the SRAMs and the blocks' own views at all three corners
# The mode constraints name each corner's block view, in the top's derate of
# the tiles, as an integrator's session with every corner reads them.
define_corners ss tt ff
foreach view_corner {SS TT FF} {
  set block_libs {}
  foreach block_dir $::env(BLOCK_VIEWS) {
    set block [file tail $block_dir]
    lappend block_libs $block_dir/${block}_[string tolower $view_corner].lib
  }
  foreach lib [concat [set libs_$view_corner] $macro_libs $block_libs] {
    read_liberty -corner [string tolower $view_corner] $lib
  }
}

# Link the netlist
# Tap cells are physical only and have no timing view, so they link as black boxes.
read_clean {module TAPCELL_ASAP7_75t_R not found} read_verilog $view_dir/$top.v
read_clean {module TAPCELL_ASAP7_75t_R not found} link_design $top
set instances [llength [get_cells *]]
set scan_flops [llength [get_cells -quiet -filter "ref_name =~ SDF*" *]]
set plain_flops [llength [get_cells -quiet -filter "ref_name =~ DFF*" *]]
set scan_ports [llength [get_ports -quiet {scan_in* scan_out*}]]
if {$scan_flops == 0 || $scan_ports == 0} {
  error "views: $top.v has $scan_flops scan flops and $scan_ports scan ports"
}

# Read the parasitics, and fail on a driver left without them unless it drives nothing
foreach view_corner {ss tt ff} {
  read_clean {^$} read_spef -corner $view_corner $view_dir/$top.spef
}
set text [read_clean {^$} report_parasitic_annotation -report_unannotated]
set unloaded {}
foreach line [split $text "\n"] {
  if {![regexp {^\s+(\S+/\S+)\s*$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]
  if {[llength $loads]} {
    error "views: $top.spef leaves $name without parasitics, and it drives [llength $loads] pins"
  }
  lappend unloaded $name
}

# Read the mode's constraints, and report the worst paths at this corner
read_clean {^$} read_sdc $view_dir/$top.$mode.sdc
set clocks {}
foreach clock [all_clocks] {
  lappend clocks "[get_name $clock] [format %.0f [get_property $clock period]] ps"
}
set check_corner [string tolower $corner]
report_checks -corner $check_corner -path_delay max -digits 1
report_checks -corner $check_corner -path_delay min -digits 1
set setup [format %.1f [worst_slack -corner $check_corner -max]]
set hold [format %.1f [worst_slack -corner $check_corner -min]]

# Write the summary
set summary "netlist $top.v, $top.spef and $top.$mode.sdc: OpenSTA at $corner, $instances instances,\
  $scan_flops scan flops, $plain_flops other flops, $scan_ports scan ports, clocks [join $clocks {, }],\
  worst setup slack $setup ps, worst hold slack $hold ps"
if {$unloaded ne {}} {
  append summary "; note: [llength $unloaded] drivers without parasitics drive nothing ([join $unloaded {, }])"
}
set file [open $::env(VIEW_REPORT) w]
puts $file $summary
close $file
puts "views: $summary"
