# Macro placement of the slice

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# Macros of one master, by instance name
proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  lmap entry [lsort -index 0 $found] { lindex $entry 1 }
}

# A column against the west or east edge
# Every macro touches the outline, so no row is left between a macro and an
# edge. The pins lie on the master's west edge, so the west column is mirrored
# and both columns face the logic in the middle.
proc place_column {macros edge y_start y_step die_width} {
  set y $y_start
  foreach inst $macros {
    set dbu [[$inst getBlock] getDbUnitsPerMicron]
    set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    if {$edge eq "west"} {
      set x 0
      set orientation MY
    } else {
      set x [expr {$die_width - $width}]
      set orientation R0
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set y [expr {$y + $y_step}]
  }
}

# Register files, south part
# In name order the two files of one accumulate unit stand together: class 0
# fills the west column from the south edge up, class 2 the east column, and
# class 1 takes the top of both, nearest the integrator.
set register_files [macros_of $block fakeregfile_128x64]
if {[llength $register_files] != 6} {
  utl::error FLW 901 "expected 6 fakeregfile_128x64 macros, found [llength $register_files]"
}
set rf_height [expr {double([[[lindex $register_files 0] getMaster] getHeight]) / $dbu}]
place_column [lrange $register_files 0 2] west 0 $rf_height $die_width
place_column [lreverse [lrange $register_files 3 5]] east 0 $rf_height $die_width

# SRAMs, north part
# The position bank takes the west column and the velocity bank the east.
set srams [macros_of $block fakeram7_128x64]
if {[llength $srams] != 4} {
  utl::error FLW 902 "expected 4 fakeram7_128x64 macros, found [llength $srams]"
}
set sram_height [expr {double([[[lindex $srams 0] getMaster] getHeight]) / $dbu}]
set sram_top [expr {$die_height - $sram_height}]
place_column [lrange $srams 0 1] west $sram_top -$sram_height $die_width
place_column [lrange $srams 2 3] east $sram_top -$sram_height $die_width
