# Reserved M7 tracks

# Obstruct every M7 track that the modem owns, over the whole die
# This runs after the power grid, because pdngen drops its stacked vias beside an M7 obstruction even at legal spacing.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set m7 [[ord::get_db_tech] findLayer M7]
set half [expr {round(0.016 * $dbu)}]
set pitch [expr {round(0.064 * $dbu)}]
set reserved 0
for {set track 0} {$half + $track * $pitch + $half <= [$die xMax]} {incr track} {
  if {$track % $::env(M7_RESERVED_PERIOD) != $::env(M7_RESERVED_INDEX)} continue
  set centre [expr {$half + $track * $pitch}]
  odb::dbObstruction_create $block $m7 [expr {$centre - $half}] [$die yMin] [expr {$centre + $half}] [$die yMax]
  incr reserved
}
puts "Reserved tracks: $reserved M7 tracks obstructed"
