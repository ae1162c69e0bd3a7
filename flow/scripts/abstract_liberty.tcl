# Block timing view

source flow/config/platform.tcl
source flow/config/$::env(LEVEL).tcl
set build $::env(BUILD_DIR)
set corner [string toupper $::env(CORNER)]
read_db $build/$::env(ABSTRACT_SOURCE).odb

# Silence the kit's Liberty faults: arcs from output pins, and arcs
# that the fast RVT view lacks
suppress_message STA 1212
suppress_message STA 1111

# Load this corner alone
# With several corners in one session, every view gets the slow corner's
# clock to output, which hides hold misses at the level above.
foreach lib [concat [set libs_$corner] $macro_libs] {
  read_liberty $lib
}

# Read the constraints without port drivers, because write_timing_model
# would add the clock port's driver to every arc
if {![info exists ::env(TIMING_VIEW)] || $::env(TIMING_VIEW) ne "1"} {
  error "timing view: run with TIMING_VIEW=1"
}
set routed [expr {$::env(ABSTRACT_SOURCE) eq "6_final"}]
set ::clock_tree_built $routed
read_sdc $::env(SDC_FILE)

# Read the extracted wires of the routed tile, or estimate them from the placement
if {$routed} {
  read_spef $build/6_final.spef
} else {
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $routing_layers -clock $clock_routing_layers
  estimate_parasitics -placement
}

# Write the view
set view $build/${top}_[string tolower $corner].lib
write_timing_model -library_name ${top}_[string tolower $corner] -cell_name $top $view
puts "timing view: $view"
