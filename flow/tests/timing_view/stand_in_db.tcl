# Timing view stand-in database
source flow/config/platform.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib $libs_SS {
  read_liberty $lib
}
read_verilog $::env(STAND_IN_NETLIST)
link_design stand_in

# Place it on a small die
initialize_floorplan -die_area {0 0 20 20} -core_area {2 2 18 18} -site $site
source $platform_dir/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
global_placement -density 0.5
detailed_placement
write_db $::env(BUILD_DIR)/stand_in.odb
