# Placed database with one pin on the wrong edge

read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

# Move ce_tvalid from the west edge to the east edge
set x [expr {[$die xMax] / double($dbu)}]
set y [expr {0.012 + 0.048 * round(([$die yMax] / double($dbu) / 2 + 0.25 - 0.012) / 0.048)}]
place_pin -pin_name ce_tvalid -layer M4 -location [list $x $y] -pin_size {0.192 0.024} -force_to_die_boundary
puts "Misplaced pin: ce_tvalid moved to the east edge at y $y um"

write_db $::env(BAD_DB)
