# Fences of the north spine for global placement

source [file join [file dirname [info script]] geometry.tcl]

# Timing-driven placement pushed registers of the south units across the row
# of slices into the north spine, and scattered the migration unit's control
# registers to either side of the staging macros, away from the data they
# steer. For the length of global placement the migration unit is therefore
# fenced into the north spine, its input half west of the staging macros and
# its output half, with the registers at its pins and the synchronizer that
# forces its outputs low, east of them, as the floorplan has it. Every other
# cell keeps to the rest of the core, which is the south spine.
#
# Registers and clock gates go by their unit's name. A gate in front of
# registers goes with them, and the scan bypass gate of a reset synchronizer
# with the synchronizer. Other cells go by a vote of their neighbours over nets
# of up to 40 pins. The staging macros, the slices' migration pins and the
# migration ports count for their half, and the clock, reset and test ports
# don't count, since they serve every part of the die.
namespace eval asb {
  # sides: 0 south spine, 1 north spine west, 2 north spine east
  variable east_parts {^(u_mig_east_reset|u_migration_port_reset)\.|^u_mig\.(g_leave|record_valid|mo_ready|free_request|u_leave|leave_valid|u_out_|u_port|mig_out_valid|port_stalled|staged_valid|out_level|credits|credit_in|spent|error_credit|marker_pending|sent|record_step|u_in_held|in_held_valid|in_level|mig_in_ready)}
  variable west_parts {^(u_mig|u_mig_reset)\.}
  variable unit_parts {^(u_|g_)}
  # side whose vote the migration ports count for
  variable migration_port_side 2
}

# Side of the cell or block behind one pin, or "" where it is not known yet
proc asb::pin_side {iterm} {
  variable side
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master getName] eq "fakeram7_64x256"} {
    return [expr {[string match *u_in_staging* [$inst getName]] ? 1 : 2}]
  }
  if {[$master isBlock]} {
    set pin [[$iterm getMTerm] getName]
    if {[string match mi_* $pin]} {
      return 1
    }
    return [expr {[string match mo_* $pin] ? 2 : 0}]
  }
  set name [$inst getName]
  if {[info exists side($name)]} {
    return $side($name)
  }
  return ""
}

# The winning side of three counts: north if its halves together outweigh
# the south, and then the larger half
proc asb::pick_side {counts} {
  lassign $counts south west east
  if {$west + $east > $south} {
    return [expr {$west >= $east ? 1 : 2}]
  }
  return 0
}

proc asb::fence_north {} {
  variable side
  variable block
  variable dbu
  variable core
  variable keepout
  variable east_parts
  variable west_parts
  variable unit_parts
  variable migration_port_side
  array unset side
  array set bound {}

  # Cells of the units, by name
  set movable {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed] || ![string match CORE* [$master getType]]} {
      continue
    }
    lappend movable $inst
    set name [$inst getName]
    if {[regexp $east_parts $name]} {
      set side($name) 2
    } elseif {[regexp $west_parts $name]} {
      set side($name) 1
    } elseif {[regexp $unit_parts $name]} {
      set side($name) 0
    }
  }

  # The scan bypass gate behind each reset synchronizer goes with it, as does
  # an inverter between them. Synthesis shares parts of these gates between
  # synchronizers, which would draw them all to one place.
  foreach inst $movable {
    set name [$inst getName]
    if {![regexp {_reset\.stage2} $name]} {
      continue
    }
    set frontier [list $inst]
    for {set depth 0} {$depth < 2} {incr depth} {
      set next {}
      foreach driver $frontier {
        foreach iterm [$driver getITerms] {
          set net [$iterm getNet]
          if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
          }
          foreach load [$net getITerms] {
            set gate [$load getInst]
            if {$gate eq $driver || [[$gate getMaster] isBlock] || [[$gate getMaster] isSequential]} {
              continue
            }
            set side([$gate getName]) $side($name)
            set bound([$gate getName]) 1
            if {[llength [lsearch -all -inline [lmap pin [$gate getITerms] {$pin isInputSignal}] 1]] == 1} {
              lappend next $gate
            }
          }
        }
      }
      set frontier $next
    }
  }

  # A gate in front of registers goes with them, so that a path between the
  # parts starts at a register.
  foreach inst $movable {
    set name [$inst getName]
    if {[regexp $unit_parts $name] || [info exists bound($name)]} {
      continue
    }
    set counts {0 0 0}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        set register [$load getInst]
        set register_name [$register getName]
        if {[[$register getMaster] isSequential] && [info exists side($register_name)]} {
          lset counts $side($register_name) [expr {[lindex $counts $side($register_name)] + 1}]
        }
      }
    }
    if {[lsort -integer -unique $counts] ne {0}} {
      set side($name) [pick_side $counts]
      set bound($name) 1
    }
  }

  # Other cells, by their neighbours
  for {set pass 0} {$pass < 8} {incr pass} {
    set changed 0
    foreach inst $movable {
      set name [$inst getName]
      if {[regexp $unit_parts $name] || [info exists bound($name)]} {
        continue
      }
      set counts {0 0 0}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
          continue
        }
        foreach other [$net getITerms] {
          if {$other eq $iterm} {
            continue
          }
          set vote [pin_side $other]
          if {$vote ne ""} {
            lset counts $vote [expr {[lindex $counts $vote] + 1}]
          }
        }
        foreach port [$net getBTerms] {
          set port_name [$port getName]
          if {[string match mig_* $port_name]} {
            lset counts $migration_port_side [expr {[lindex $counts $migration_port_side] + 1}]
          } elseif {![regexp {^(core_|fab_|test_mode|scan_)} $port_name]} {
            lset counts 0 [expr {[lindex $counts 0] + 1}]
          }
        }
      }
      if {[lsort -integer -unique $counts] eq {0}} {
        continue
      }
      set vote [pick_side $counts]
      if {![info exists side($name)] || $side($name) != $vote} {
        set side($name) $vote
        incr changed
      }
    }
    if {$changed == 0} {
      break
    }
  }

  # The fences, one each side of the staging macros and their halos
  set west_end [expr {int(round(([lindex $asb::staging_x 0] - $asb::halo) * $dbu))}]
  set east_start [expr {int(round(([lindex $asb::staging_x 1] + $asb::staging_width + $asb::halo) * $dbu))}]
  lassign [lmap value [list [lindex $core 0] [lindex $keepout 3] [lindex $core 2] [lindex $core 3]] \
    {expr {int(round($value * $dbu))}}] x0 y0 x1 y1
  set groups [dict create 1 [list north_west $x0 $west_end] 2 [list north_east $east_start $x1]]
  dict for {part fence} $groups {
    lassign $fence name west east
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region $west $y0 $east $y1
    set group [odb::dbGroup_create $block $name]
    $region addGroup $group
    set count 0
    foreach inst $movable {
      set inst_name [$inst getName]
      if {[info exists side($inst_name)] && $side($inst_name) == $part} {
        $group addInst $inst
        incr count
      }
    }
    utl::info FLW 905 "$count of [llength $movable] cells fenced into $name for global placement"
  }
}

# Global placement leaves a few cells over the slices, where legalization
# would send each to the nearer spine. Those outside the fences are put at the
# top of the south spine first, in their own column.
proc asb::release_north {} {
  variable block
  variable dbu
  variable keepout
  set bottom [expr {int(round([lindex $keepout 1] * $dbu))}]
  set top [expr {int(round([lindex $keepout 3] * $dbu))}]
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$y + [[$inst getMaster] getHeight] > $bottom && $y < $top} {
      $inst setLocation $x [expr {$bottom - [[$inst getMaster] getHeight]}]
      incr moved
    }
  }
  utl::info FLW 906 "$moved cells moved from over the slices to the south spine"

  foreach name {north_west north_east} {
    set group [$block findGroup $name]
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy [$block findRegion $name]
  }
}
