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

# Write a second abstract for the level above, with the layers in
# abstract_open_layers left open, which the level above obstructs itself.
# OpenROAD's global router takes the layer above a block's obstruction as
# closed wherever the obstruction lies: with the tile's M6 obstructed, r14's
# top found no M7 over any tile and routed the tiles' scan feeds round them on
# M2 and M3. An obstruction of the level above's own does not close the layer
# above it.
if {[info exists abstract_open_layers]} {
  set handle [open $build/$top.lef]
  set lines [split [read $handle] "\n"]
  close $handle
  set kept {}
  set in_obstructions 0
  set dropping 0
  set dropped 0
  foreach line $lines {
    if {$line eq "  OBS"} {
      set in_obstructions 1
    } elseif {$in_obstructions && $line eq "  END"} {
      set in_obstructions 0
      set dropping 0
    } elseif {$in_obstructions && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
      set dropping [expr {$layer in $abstract_open_layers}]
      incr dropped $dropping
    }
    if {!$dropping} {
      lappend kept $line
    }
  }
  if {$dropped != [llength $abstract_open_layers]} {
    error "abstract: found $dropped of the obstructions on $abstract_open_layers"
  }
  set handle [open $build/${top}_route.lef w]
  puts -nonewline $handle [join $kept "\n"]
  close $handle
  puts "abstract: $build/${top}_route.lef, open on $abstract_open_layers"
}
