# Mode constraints for hand-off

source flow/config/platform.tcl
source flow/config/$::env(LEVEL).tcl
set build $::env(BUILD_DIR)
set mode $::env(SIGNOFF_MODE)
set out $::env(VIEW_SDC)
read_db $build/6_final.odb

# Silence the kit's Liberty faults: arcs from output pins, and arcs
# that the fast RVT view lacks
suppress_message STA 1212
suppress_message STA 1111

# Load the three corners, each with its own extracted wires
# The port budgets name the register whose clock arrival is nearest the mean,
# and with every corner loaded that register is the best one for all three.
define_corners ss tt ff
foreach corner {SS TT FF} {
  foreach lib [concat [set libs_$corner] $macro_libs] {
    read_liberty -corner [string tolower $corner] $lib
  }
}
foreach corner {ss tt ff} {
  read_spef -corner $corner $build/6_final.spef
}

# Read the level's constraints in this mode on the built tree, and stop on a
# command warning, such as a name that matches nothing
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set messages [utl::teeStringEnd]
set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-0\d+\].*$} $messages]
if {$warnings ne {}} {
  error "views: [join $warnings "\n"]"
}

# Write them out with every name and number resolved
write_sdc -no_timestamp $out
puts "views: wrote $out, mode $mode"
