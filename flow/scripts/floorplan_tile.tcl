# Tile floorplan

source flow/config/platform.tcl
source flow/config/$::env(LEVEL).tcl
set build $::env(BUILD_DIR)
read_db $build/2_scan.odb

# Fixed outline
initialize_floorplan -die_area $die_area -core_area $core_area -site $site
source $platform_dir/openRoad/make_tracks.tcl

# Place the pins
source $pin_script

# Insert taps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

# Place the slot registers as bit slices
source flow/scripts/bit_slices.tcl

# Save the floorplan, and a picture without the power grid
report_design_area
write_db $build/3_floorplan.odb
set hidden {}
foreach layer {M1 M2 M5 M6 V1 V2 V3 V4 V5} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -width 1200 {*}$hidden $build/3_floorplan.png
