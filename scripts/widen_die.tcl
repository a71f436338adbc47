# Placed database with a die one site wider than the fixed outline

read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

# Widen the die on the east side, keeping the core
set site [expr {round(0.054 * $dbu)}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $site}] [$die yMax]]
puts "Widened die: [expr {([$die xMax] + $site) / double($dbu)}] um wide"

write_db $::env(BAD_DB)
