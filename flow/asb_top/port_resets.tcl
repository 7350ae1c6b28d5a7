# Port reset synchronizers beside their pins for global placement

source [file join [file dirname [info script]] geometry.tcl]

# Each port synchronizer forces the valid and ready outputs of its ports low,
# and its path to the pins must stay short. Placement would otherwise draw its
# flops and gates towards the core reset pin on the south edge, since the scan
# bypass of every synchronizer hangs on that pin. For global placement the
# flops and every gate between them and the pins are held 6 um inside the core
# from the middle of the pins. Synthesis also shares gates between the reset
# pin and the bypass gates of all synchronizers, and those are held at the
# reset pin, or they would settle among the synchronizers of the south spine
# and lengthen the way to the migration pins. Legalization then moves every
# held cell to a free site nearby.
namespace eval asb {
  variable port_resets {
    u_force_port_reset     {frc0_ready frc1_ready frc2_ready pos_valid}
    u_migration_port_reset {mig_in_ready mig_in_credit mig_out_valid}
    u_step_port_reset      {step_start_ready step_done_valid}
  }
}

# Cells of one synchronizer: its flops, and the gates on its way to the ports
# at most four deep. The bypass gates, which its output drives directly, are
# also returned apart.
proc asb::port_reset_cells {sync ports} {
  variable block
  set cells {}
  set frontier {}
  foreach inst [$block getInsts] {
    if {[string first "$sync." [$inst getName]] == 0} {
      lappend cells $inst
      if {[string match "$sync.stage2*" [$inst getName]]} {
        lappend frontier $inst
      }
    }
  }
  set reached {}
  set driven [dict create]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
          continue
        }
        foreach port [$net getBTerms] {
          if {[lsearch -exact $ports [$port getName]] >= 0} {
            lappend reached $inst
          }
        }
        foreach load [$net getITerms] {
          set other [$load getInst]
          if {$other eq $inst || ![$load isInputSignal] || [[$other getMaster] isBlock]} {
            continue
          }
          dict lappend driven $other $inst
          lappend next $other
        }
      }
    }
    set frontier [lsort -unique $next]
  }

  # Back from the ports, so that only gates on the way to them are held
  set keep [lsort -unique $reached]
  set work $keep
  while {[llength $work] > 0} {
    set inst [lindex $work 0]
    set work [lrange $work 1 end]
    if {[dict exists $driven $inst]} {
      foreach from [dict get $driven $inst] {
        if {[lsearch -exact $keep $from] < 0} {
          lappend keep $from
          lappend work $from
        }
      }
    }
  }

  set gates {}
  set bypass {}
  foreach inst [lsort -unique $keep] {
    if {[lsearch -exact $cells $inst] >= 0} {
      continue
    }
    lappend gates $inst
    foreach driver [dict get $driven $inst] {
      if {[string match "$sync.stage2*" [$driver getName]]} {
        lappend bypass $inst
      }
    }
  }
  return [list [concat $cells $gates] [lsort -unique $bypass]]
}

# Gates between the core reset pin and the bypass gates, at most three deep
proc asb::reset_pin_cells {bypass_gates} {
  variable block
  set reset_net [[$block findBTerm core_rst_n] getNet]
  set found {}
  foreach gate $bypass_gates {
    set chains [list [list $gate]]
    for {set depth 0} {$depth < 3} {incr depth} {
      set longer {}
      foreach chain $chains {
        foreach iterm [[lindex $chain end] getITerms] {
          set net [$iterm getNet]
          if {![$iterm isInputSignal] || $net eq "NULL"} {
            continue
          }
          if {$net eq $reset_net} {
            lappend found {*}[lrange $chain 1 end]
            continue
          }
          foreach driver [$net getITerms] {
            set cell [$driver getInst]
            if {[$driver isOutputSignal] && ![[$cell getMaster] isSequential] && ![[$cell getMaster] isBlock]} {
              lappend longer [concat $chain [list $cell]]
            }
          }
        }
      }
      set chains $longer
    }
  }
  return [lsort -unique $found]
}

proc asb::hold_port_resets {} {
  variable block
  variable dbu
  variable core
  variable port_resets
  variable held_cells
  set held_cells {}
  set bypass_gates {}
  set inset [expr {int(6 * $dbu)}]
  lassign [lmap value $core {expr {int(round($value * $dbu))}}] core_x0 core_y0 core_x1 core_y1

  # Each synchronizer at the middle of its pins
  dict for {sync ports} $port_resets {
    set x 0
    set y 0
    foreach name $ports {
      set box [[$block findBTerm $name] getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {min(max($x / [llength $ports], $core_x0 + $inset), $core_x1 - $inset)}]
    set y [expr {min(max($y / [llength $ports], $core_y0 + $inset), $core_y1 - $inset)}]
    lassign [port_reset_cells $sync $ports] held bypass
    foreach inst $held {
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
    }
    lappend held_cells {*}$held
    lappend bypass_gates {*}$bypass
    utl::info FLW 907 "$sync: [llength $held] cells held beside [llength $ports] pins"
  }

  # The shared gates at the reset pin
  set box [[$block findBTerm core_rst_n] getBBox]
  set reset_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set roots [reset_pin_cells $bypass_gates]
  foreach inst $roots {
    $inst setLocation $reset_x [expr {$core_y0 + $inset}]
    $inst setPlacementStatus FIRM
  }
  lappend held_cells {*}$roots
  utl::info FLW 908 "[llength $roots] gates held at the core reset pin"
}

proc asb::free_port_resets {} {
  variable held_cells
  foreach inst $held_cells {
    $inst setPlacementStatus PLACED
  }
}
