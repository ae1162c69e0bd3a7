# Scan flop swap

source flow/config/platform.tcl
source flow/config/$::env(LEVEL).tcl
set build $::env(BUILD_DIR)

# Link the synthesized netlist
foreach lib [concat $libs_SS $macro_libs $block_libs] {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $block_lefs] {
  read_lef $lef
}
read_verilog $build/1_synth.v
link_design $top

# Tie scan enable and scan input low until the chains are stitched
# The tie net is kept out of repair, because stitching replaces it before routing.
set db [ord::get_db]
set block [ord::get_db_block]
set tie_master [$db findMaster [lindex $tie_low 0]]
set tie [odb::dbInst_create $block $tie_master scan_tie_low]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm [lindex $tie_low 1]] connect $tie_net

# Replace every plain flop by the scan flop of its flavour
# SDFHx1 has D, CLK and QN like DFFHQNx1, and adds SE and SI.
set swapped 0
foreach flop [$block getInsts] {
  set master_name [[$flop getMaster] getName]
  if {![regexp {^DFFHQNx\d_ASAP7_75t_(\w+)$} $master_name -> flavour]} {
    continue
  }
  set name [$flop getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$flop findITerm $pin] getNet]
  }
  odb::dbInst_destroy $flop

  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$flavour] $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $tie_net
  [$scan_flop findITerm SI] connect $tie_net
  incr swapped
}
puts "scan: $swapped flops swapped to SDFHx1"
$tie_net setDoNotTouch 1

# Check that no plain flop is left
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    error "[$inst getName] is a [[$inst getMaster] getName] with no scan form"
  }
}

write_db $build/2_scan.odb
write_verilog $build/2_scan.v
