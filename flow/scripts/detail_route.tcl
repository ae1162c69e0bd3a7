# Detailed route

source flow/config/platform.tcl
source flow/config/$::env(LEVEL).tcl
source flow/config/$::env(LEVEL).route.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
read_db $build/6_2_global_route.odb
read_guides $build/6_2_route.guide
set ::clock_tree_built 1
source flow/scripts/timing_setup.tcl

# Route on the layers that timing setup gives
detailed_route \
  -output_drc $reports/6_3_route_drc.rpt -save_guide_updates -verbose 1

# Check antennas, although the kit's LEF gives no antenna rules
check_antennas -report_file $reports/6_3_antennas.txt

# Save the routes before extraction, which drops the wires' patches
write_db $build/6_3_route.odb
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_3_route.spef
