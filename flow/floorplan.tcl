# Die size from the scan netlist

set block [ord::get_db_block]
set db [ord::get_db]
set margin $::env(CORE_MARGIN)
set aspect $::env(DIE_ASPECT)
set target [expr {$::env(START_UTILIZATION) / 100.0}]

# Sum cell and macro area, each plain flop at its scan twin's size
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set area [expr {[$twin getWidth] * [$twin getHeight] / 1e6}]
    incr flops
  }
  set cell_area [expr {$cell_area + $area}]
}
puts "Die size: $flops flops counted as scan flops, cells [format %.1f $cell_area] um2, macros [format %.1f $macro_area] um2"

# Solve (aspect H - 2m)(H - 2m) = area for the die height H
set core_area [expr {($cell_area + $macro_area) / $target}]
set height [expr {(($aspect + 1) * $margin + sqrt(pow(($aspect - 1) * $margin, 2) + $aspect * $core_area)) / $aspect}]

# Round the height to two rows, which keeps the 3:2 width on the site grid
set step 0.54
set height [expr {$step * round($height / $step)}]
set width [expr {$aspect * $height}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
set utilization [expr {100 * ($cell_area + $macro_area) / (($width - 2 * $margin) * ($height - 2 * $margin))}]
puts [format "Die size: %.3f x %.3f um, core %s, utilization %.2f%%" $width $height $::env(CORE_AREA) $utilization]
