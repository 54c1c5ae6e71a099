# reserved met4 tracks
# every fifth met4 track belongs to the chip's routing over the block; a blockage one wire wide covers it
# outside the macros, whose own met4 already fills those tracks. The blockage stops one met4 spacing short
# of a macro, as the chip's own wire must, since SRAM pins sit on some of these tracks at the macro edge
# and a via onto such a pin lands just inside the edge.
set met4 [[ord::get_db_tech] findLayer met4]
set half_width [expr {[$met4 getWidth] / 2}]
set pullback [$met4 getSpacing]
set die [$block getDieArea]
set footprints {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend footprints [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set footprints [lsort -integer -index 1 $footprints]
set track_pitch [expr {round($::env(RESERVED_TRACK_PITCH) * $dbu)}]
set reserved 0
for {set x [expr {round($::env(RESERVED_TRACK_OFFSET) * $dbu)}]} {$x < [$die xMax]} {incr x $track_pitch} {
  set bottom [$die yMin]
  foreach footprint $footprints {
    lassign $footprint left low right high
    if {$x + $half_width <= $left || $x - $half_width >= $right} continue
    if {$low - $pullback > $bottom} {
      odb::dbObstruction_create $block $met4 [expr {$x - $half_width}] $bottom [expr {$x + $half_width}] [expr {$low - $pullback}]
    }
    set bottom [expr {$high + $pullback}]
  }
  odb::dbObstruction_create $block $met4 [expr {$x - $half_width}] $bottom [expr {$x + $half_width}] [$die yMax]
  incr reserved
}
puts "reserved met4 tracks: $reserved"
