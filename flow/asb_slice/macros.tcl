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

# Highest origin at or below y that puts a master's pins on the tracks of
# their layer, in microns. The router finds no access to a block pin between
# tracks.
proc on_pin_tracks {block master y} {
  set dbu [$block getDbUnitsPerMicron]
  foreach term [$master getMTerms] {
    if {[$term getSigType] eq "SIGNAL"} {
      set pin_box [lindex [[lindex [$term getMPins] 0] getGeometry] 0]
      break
    }
  }
  set pin_offset [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set tracks [[$block findTrackGrid [$pin_box getTechLayer]] getGridY]
  set origin [expr {round($y * $dbu)}]
  set best ""
  foreach track $tracks {
    if {$track - $pin_offset <= $origin} {
      set best [expr {$track - $pin_offset}]
    }
  }
  expr {double($best) / $dbu}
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
# The position bank takes the west column and the velocity bank the east. The
# lowest pin of an SRAM lies 48 nm above its edge, too close to the macro
# below for the router to reach it, so the two of a column stand five M4
# tracks (0.24 um) apart.
set srams [macros_of $block fakeram7_128x64]
if {[llength $srams] != 4} {
  utl::error FLW 902 "expected 4 fakeram7_128x64 macros, found [llength $srams]"
}
set sram_height [expr {double([[[lindex $srams 0] getMaster] getHeight]) / $dbu}]
set sram_top [on_pin_tracks $block [[lindex $srams 0] getMaster] [expr {$die_height - $sram_height}]]
set sram_step [expr {-($sram_height + 0.24)}]
place_column [lrange $srams 0 1] west $sram_top $sram_step $die_width
place_column [lrange $srams 2 3] east $sram_top $sram_step $die_width
