# Doctored database for the check self-test

source flow/config/platform.tcl
source flow/config/$::env(LEVEL).tcl
set fault $::env(FAULT)
read_db $::env(SOURCE_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set changed 0

# Move an instance, keeping its placement status
proc shift_east {inst microns} {
  set status [$inst getPlacementStatus]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}] $y
  $inst setPlacementStatus $status
  puts "doctor: [$inst getName] moved $microns um east"
}

switch $fault {
  chain_skip {
    # Join a flop's neighbours around it, which leaves the flop on no chain
    foreach inst [$block getInsts] {
      if {![string match SDFHx1_ASAP7_75t_* [[$inst getMaster] getName]]} {
        continue
      }
      set before [[$inst findITerm SI] getNet]
      foreach pin [[[$inst findITerm QN] getNet] getITerms] {
        if {[[$pin getMTerm] getName] eq "SI" && [string match SDFHx1_ASAP7_75t_* [[[$pin getInst] getMaster] getName]]} {
          $pin disconnect
          $pin connect $before
          puts "doctor: [$inst getName] taken off its chain"
          set changed 1
          break
        }
      }
      if {$changed} {
        break
      }
    }
  }
  slice_move {
    # Move one bit-slice register 2 um east
    foreach inst [$block getInsts] {
      if {[regexp $slice_instance [string map {\\ {}} [$inst getName]]]} {
        shift_east $inst 2
        set changed 1
        break
      }
    }
  }
  slvt_swap {
    # Swap every LVT and RVT cell that has an SLVT twin
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {[regsub {_ASAP7_75t_[LR]$} $name {_ASAP7_75t_SL} twin_name]} {
        set twin [$db findMaster $twin_name]
        if {$twin ne "NULL" && [$inst swapMaster $twin]} {
          incr changed
        }
      }
    }
    puts "doctor: $changed cells swapped to SLVT"
  }
  crowd {
    # Add a second copy of every standard cell, unplaced
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![$master isBlock] && ![$master isFiller]} {
        odb::dbInst_create $block $master "doctor_copy_[incr changed]"
      }
    }
    puts "doctor: $changed cells added"
  }
  channel_widen {
    # Move the east tile of the first row 5 um further east
    foreach inst [$block getInsts] {
      if {[string map {\\ {}} [$inst getName]] eq {g_tile[1].u_tile}} {
        shift_east $inst 5
        set changed 1
      }
    }
  }
  default {
    error "doctor: unknown fault $fault"
  }
}

if {!$changed} {
  error "doctor: fault $fault found nothing to change in $::env(SOURCE_DB)"
}
write_db $::env(TARGET_DB)
