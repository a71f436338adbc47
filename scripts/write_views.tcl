# Hand-off abstract, netlist and pin order

proc fail {message} {
  puts "FAIL views: $message"
  exit 1
}

foreach name {VIEWS_DB VIEWS_WORK VIEWS_THREADS VIEWS_TRACK_PERIOD VIEWS_TRACK_INDEX VIEWS_TRACK_PITCH VIEWS_TRACK_OFFSET} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
if {![file exists $::env(VIEWS_DB)]} {
  fail "no database at $::env(VIEWS_DB)"
}
set_thread_count $::env(VIEWS_THREADS)
set output $::env(VIEWS_WORK)

read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set design [$block getName]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts "views: $design from $::env(VIEWS_DB)"

# Remove the reserved-track obstructions from this session's copy
# They only keep the block's router off the modem's M7 tracks. Left in, the abstract would show those tracks blocked.
set m7 [[ord::get_db_tech] findLayer M7]
set pitch [expr {round($::env(VIEWS_TRACK_PITCH) * $dbu)}]
set offset [expr {round($::env(VIEWS_TRACK_OFFSET) * $dbu)}]
set half [expr {round($::env(VIEWS_TRACK_PITCH) * $dbu / 4.0)}]
set removed 0
set kept 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m7} {
    incr kept
    continue
  }
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set track [expr {($centre - $offset) / $pitch}]
  set on_track [expr {$centre == $offset + $track * $pitch && [$box getDX] == 2 * $half}]
  set full_height [expr {[$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]}]
  if {$on_track && $full_height && $track % $::env(VIEWS_TRACK_PERIOD) == $::env(VIEWS_TRACK_INDEX)} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  } else {
    incr kept
  }
}
if {$removed == 0} {
  fail "the database has no reserved-track obstructions on M7, so it is not from this flow"
}
puts "views: $removed reserved-track obstructions left out of the abstract, $kept other obstructions kept"

# Write the abstract from the real shapes
# A bloat factor of 0 writes every shape as it is, and the stock factor of 10 merges M7 into one rectangle over the block.
set start [clock seconds]
write_abstract_lef -bloat_factor 0 $output/$design.lef.part
file rename -force $output/$design.lef.part $output/$design.lef
puts "views: $design.lef in [expr {[clock seconds] - $start}] s"

# Write the netlist without supplies or physical-only cells
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
  set signals 0
  foreach terminal [$master getMTerms] {
    if {[$terminal getSigType] ni {POWER GROUND}} { incr signals }
  }
  if {$signals == 0} { lappend physical [$master getName] }
}
write_verilog -remove_cells $physical $output/$design.v
puts "views: $design.v without supply pins, [llength $physical] physical-only masters left out ([join $physical { }])"

# Write the pin order
proc edge_of {box} {
  global die
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMin] == [$die yMin]} { return south }
  return area
}

set rows {}
foreach port [$block getBTerms] {
  set kind [string tolower [$port getSigType]]
  set direction [string tolower [$port getIoType]]
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set edge [edge_of $box]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      if {$kind eq "signal" && $edge eq "area"} {
        fail "signal pin [$port getName] is not on the die edge"
      }
      set rank [lsearch {west north east south area} $edge]
      set position [expr {$edge in {west east} ? $y : $x}]
      lappend rows [list $rank $position [$port getName] $direction $kind $edge [[$box getTechLayer] getName] $x $y]
    }
  }
}
set csv [open $output/${design}_pins.csv w]
puts $csv "pin,direction,type,edge,layer,x_um,y_um"
set ordered [lsort -real -index 1 [lsort -dictionary -index 2 $rows]]
foreach row [lsort -integer -index 0 $ordered] {
  lassign $row rank position name direction kind edge layer x y
  puts $csv [format "%s,%s,%s,%s,%s,%.3f,%.3f" $name $direction $kind $edge $layer $x $y]
}
close $csv
puts "views: ${design}_pins.csv with [llength $rows] pin shapes of [llength [$block getBTerms]] ports"
