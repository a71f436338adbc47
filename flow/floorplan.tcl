# Die outline and utilization

set block [ord::get_db_block]
set db [ord::get_db]
set margin $::env(CORE_MARGIN)
set width $::env(DIE_WIDTH)
set height $::env(DIE_HEIGHT)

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

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
set utilization [expr {100 * ($cell_area + $macro_area) / (($width - 2 * $margin) * ($height - 2 * $margin))}]
puts [format "Die size: %.3f x %.3f um (fixed), core %s, utilization of the scan netlist %.2f%%" $width $height $::env(CORE_AREA) $utilization]
