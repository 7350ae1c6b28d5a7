# Scan chains of the top's own flops, stitched by location after the first global placement

source [file join [file dirname [info script]] .. common scan_chains.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_height [expr {12 * 0.27 * $dbu}]

# The clock port behind a flop, through clock gates and buffers
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master_name [[$driver getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master_name]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  utl::error FLW 906 "no clock port found behind [$inst getName]"
}

# Flops by clock domain
set domains {core_clk {} fab_clk {}}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend domains [clock_root $inst] $inst
  }
}
if {[dict size $domains] != 2} {
  utl::error FLW 907 "scan flops on clocks other than core_clk and fab_clk: [dict keys $domains]"
}

# Chains 8 and 9 on core_clk, the western and eastern halves of its flops, and
# chain 10 on fab_clk. Chains 0 to 7 pass through the slices.
set core_flops {}
foreach inst [dict get $domains core_clk] {
  lappend core_flops [list [lindex [flop_centre $inst] 0] $inst]
}
set core_flops [lmap entry [lsort -integer -index 0 $core_flops] { lindex $entry 1 }]
set half [expr {[llength $core_flops] / 2}]
set west [lrange $core_flops 0 [expr {$half - 1}]]
set east [lrange $core_flops $half end]

# a second stage joins its first stage's half
foreach inst $west {
  if {[regexp {^(.*\.)stage1(\$.*)?$} [$inst getName] -> prefix]} {
    set second [second_stage $east $prefix]
    if {$second ne ""} {
      set east [lsearch -all -inline -not -exact $east $second]
      lappend west $second
    }
  }
}
foreach inst $east {
  if {[regexp {^(.*\.)stage1(\$.*)?$} [$inst getName] -> prefix]} {
    set second [second_stage $west $prefix]
    if {$second ne ""} {
      set west [lsearch -all -inline -not -exact $west $second]
      lappend east $second
    }
  }
}
set chains [dict create 8 $west 9 $east 10 [dict get $domains fab_clk]]

dict for {chain_index flops} $chains {
  stitch_chain $block $dbu $chain_index [keep_synchronizers [loop_order $flops $band_height]]
}
