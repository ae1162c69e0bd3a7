# Block abstract

source flow/config/platform.tcl
source flow/config/$::env(LEVEL).tcl
set build $::env(BUILD_DIR)
read_db $build/$::env(ABSTRACT_SOURCE).odb

# Write the outline, signal pins and supply pins
# Every layer that the block uses is obstructed over its whole extent, so
# that the level above crosses the block only on the layers above it.
write_abstract_lef -bloat_occupied_layers $build/$top.lef
puts "abstract: $build/$top.lef"
