# Macros and pins

# The flow sources this file inside a procedure, so the procedures below share these.
global block dbu die_width die_height core_left core_bottom halo

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set halo $::env(MACRO_HALO)

# Find the SRAMs by master and wrapper name
set macros [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fakeram_* [$master getName]]} continue
  if {![regexp {(u_(?:ce|res|cov|sig)_ram\d?)[./]u_sram$} [$inst getName] -> wrapper]} {
    error "Footprint: SRAM [$inst getName] is in no known wrapper"
  }
  dict set macros $wrapper $inst
}
foreach wrapper {u_ce_ram0 u_ce_ram1 u_res_ram u_cov_ram0 u_cov_ram1 u_sig_ram} {
  if {![dict exists $macros $wrapper]} { error "Footprint: no SRAM found in $wrapper" }
}

# Place one SRAM on the site grid, its pins on M4 tracks
proc place_sram {inst x y orientation} {
  global core_left core_bottom
  set x [expr {$core_left + 0.054 * round(($x - $core_left) / 0.054)}]
  set y [expr {$core_bottom + 2.16 * floor(($y - $core_bottom) / 2.16 + 1e-6)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  puts [format "Footprint: %-22s %-4s at %8.3f %8.3f" [$inst getName] $orientation $x $y]
}

proc sram_left {inst} {
  expr {[[$inst getBBox] xMin] / double($::dbu)}
}

proc sram_right {inst} {
  expr {[[$inst getBBox] xMax] / double($::dbu)}
}

proc sram_width {inst} {
  expr {[[$inst getMaster] getWidth] / double($::dbu)}
}

proc sram_height {inst} {
  expr {[[$inst getMaster] getHeight] / double($::dbu)}
}

# Zone widths in um
set ingest_width 14.0
set egress_width 20.0
set channel 12.0

# Input memories, the channel between the ping-pong pair
set ce_ram0 [dict get $macros u_ce_ram0]
set ce_ram1 [dict get $macros u_ce_ram1]
set res_ram [dict get $macros u_res_ram]
place_sram $ce_ram0 [expr {$core_left + $ingest_width + $halo}] $core_bottom MY
place_sram $ce_ram1 [expr {[sram_right $ce_ram0] + $channel}] $core_bottom R0
# Aim half a site past u_ce_ram1, so that rounding to the site grid never overlaps the two
place_sram $res_ram [expr {[sram_right $ce_ram1] + 0.027}] $core_bottom MY
set lanes_left [expr {[sram_right $res_ram] + $halo}]

# Output memories, counted back from the egress zone
set cov_ram0 [dict get $macros u_cov_ram0]
set cov_ram1 [dict get $macros u_cov_ram1]
set sig_ram [dict get $macros u_sig_ram]
place_sram $cov_ram1 [expr {$core_right - $egress_width - $halo - [sram_width $cov_ram1]}] $core_bottom R0
place_sram $cov_ram0 [expr {[sram_left $cov_ram1] - $channel - [sram_width $cov_ram0]}] $core_bottom MY
place_sram $sig_ram [sram_left $cov_ram0] [expr {$core_top - [sram_height $sig_ram]}] MY
set lanes_right [expr {[sram_left $cov_ram0] - $halo}]

# Halos go on once all SRAMs stand, since place_macro counts a halo as overlap
# The global placer ignores instance halos, so each halo is also a placement blockage.
set span [expr {round($halo * $dbu)}]
foreach inst [dict values $macros] {
  odb::dbBox_create $inst $span $span $span $span
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {max([$box xMin] - $span, [$core xMin])}] [expr {max([$box yMin] - $span, [$core yMin])}] \
    [expr {min([$box xMax] + $span, [$core xMax])}] [expr {min([$box yMax] + $span, [$core yMax])}]
}

puts [format "Footprint: lanes zone %.3f to %.3f um, %.1f um wide" $lanes_left $lanes_right [expr {$lanes_right - $lanes_left}]]
if {$lanes_right - $lanes_left < 40.0} {
  error "Footprint: the lanes zone is under 40 um wide"
}

# Spread pins over one edge in list order, centred on tracks
proc spread_pins {names layer edge from to} {
  global die_width die_height
  set count [llength $names]
  set pitch [expr {($to - $from) / $count}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $pitch}]
    set along [expr {0.012 + 0.048 * round(($along - 0.012) / 0.048)}]
    switch $edge {
      west  { set location [list 0 $along]; set size {0.192 0.024} }
      east  { set location [list $die_width $along]; set size {0.192 0.024} }
      north { set location [list $along $die_height]; set size {0.024 0.192} }
      south { set location [list $along 0]; set size {0.024 0.192} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
  puts [format "Footprint: %3d pins on the %s edge, %s, %.3f to %.3f um" $count $edge $layer $from $to]
}

# List the signal ports whose names match, in dictionary order so that bus bits come in sequence
proc ports {pattern} {
  global block
  set names {}
  foreach port [$block getBTerms] {
    if {[$port getSigType] ni {POWER GROUND} && [string match $pattern [$port getName]]} { lappend names [$port getName] }
  }
  lsort -dictionary $names
}

# Both input streams on the west edge, channel estimates to the south
set middle [expr {$die_height / 2}]
spread_pins [ports ce_*] M4 west $core_bottom $middle
spread_pins [ports cim_*] M4 west $middle $core_top

# Results on the east edge
spread_pins [ports rec_*] M4 east $core_bottom $core_top

# Clocks, resets and ring near the middle of the north edge, clk at the centre
set north_pins {ring_in ring_shift ring_update ring_capture ring_out ring_rst_n ring_clk clk rst_n}
set centre [expr {$die_width / 2}]
spread_pins $north_pins M5 north [expr {$centre - 7.5}] [expr {$centre + 1.5}]

# Scan ports under the lanes zone
spread_pins [concat scan_en test_mode [ports scan_in*] [ports scan_out*]] M5 south $lanes_left $lanes_right

# Stop on any pin left unplaced
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  if {[$port getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    error "Footprint: pin [$port getName] was not placed"
  }
}
