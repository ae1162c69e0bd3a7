# Global placement

source flow/config/platform.tcl
source flow/config/$::env(LEVEL).tcl
set build $::env(BUILD_DIR)
read_db $build/4_pdn.odb
source flow/scripts/timing_setup.tcl
set block [ord::get_db_block]

# Check that every supply pin is connected
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}

# Check that macros are fixed, inside the core, on the site grid and apart
set illegal 0
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set box [$macro getBBox]
  set problems {}
  if {![$macro isFixed]} {
    lappend problems "not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width != 0} {
    lappend problems "off the site grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    set apart [expr {[$box xMax] <= [$other_box xMin] || [$other_box xMax] <= [$box xMin] ||
      [$box yMax] <= [$other_box yMin] || [$other_box yMax] <= [$box yMin]}]
    if {$other ne $macro && !$apart} {
      lappend problems "overlaps [$other getName]"
    }
  }
  if {$problems ne {}} {
    puts "illegal macro: [$macro getName] [join $problems {, }]"
    incr illegal
  }
}
puts "checks: [llength $macros] macros, $illegal illegal, $unconnected unconnected supply pins"

# Spread the cells, place the pins against them, and place again for timing
global_placement -skip_io -density $place_density
source $pin_script
global_placement -timing_driven -routability_driven -density $place_density

# Check for unconstrained endpoints
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set unconstrained [utl::teeStringEnd]
set unconstrained_count 0
regexp {There (?:is|are) (\d+) unconstrained endpoint} $unconstrained -> unconstrained_count
puts "checks: $unconstrained_count unconstrained endpoints"

write_db $build/5_1_global_place.odb
if {$unconnected + $illegal + $unconstrained_count > 0} {
  error "global placement checks failed"
}
