# M7 tracks, with every third one kept for the chip's tile network

# The platform's track script runs first and cannot be replaced from a design's
# settings, so this one follows it after the floorplan and redoes M7.
set block [ord::get_db_block]

# M7 keeps two tracks of every three. Track 3k + 2 (x = 0.144 + 0.192 k) is
# left out of the grid and blocked over the whole die, so that neither the
# router nor the power grid can use it. The blockage is half a wire wide on
# the track's centre line, which keeps every wire off the track. At a full
# wire's width the power grid's clearance around it drops the vias on the
# free tracks beside it.
set m7 [[ord::get_db_tech] findLayer M7]
set die [$block getDieArea]
odb::dbTrackGrid_destroy [$block findTrackGrid $m7]
make_tracks M7 -x_offset 0.016 -x_pitch 0.192 -y_offset 0.016 -y_pitch 0.064
set second_x [expr {[$die xMin] + 80}]
[$block findTrackGrid $m7] addGridPatternX $second_x [expr {([$die xMax] - $second_x) / 192 + 1}] 192

set half_width 8
for {set x [expr {[$die xMin] + 144}]} {$x + $half_width <= [$die xMax]} {incr x 192} {
  odb::dbObstruction_create $block $m7 [expr {$x - $half_width}] [$die yMin] \
    [expr {$x + $half_width}] [$die yMax]
}
