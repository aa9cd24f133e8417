# ----------------------------------------------------------------------
# reserve_m7.tcl    Every third M7 track kept free for the top
# ----------------------------------------------------------------------

# Every third M7 track, from the first at the west edge, is left to the
# buses of the top level over the whole die. The die width keeps the
# pattern symmetric about the centre. The obstructions are made after
# the power grid, since pdngen takes them as blockages of its straps.
set block    [ord::get_db_block]
set die      [$block getDieArea]
set m7       [[ord::get_db_tech] findLayer M7]
set half     [expr {[$m7 getWidth] / 2}]
set reserved 0
set index    0
foreach x [[$block findTrackGrid $m7] getGridX] {
  if {$index % 3 == 0} {
    odb::dbObstruction_create $block $m7 [expr {$x - $half}] [$die yMin] [expr {$x + $half}] [$die yMax]
    incr reserved
  }
  incr index
}

puts "Reserved M7 tracks: $reserved"
