# Floorplan check

# Settings from the flow configuration
set settings [dict create]
foreach file [lsort [glob flow/*.mk]] {
  set config [open $file]
  foreach line [split [read $config] \n] {
    if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} { dict set settings $name $value }
  }
  close $config
}
proc setting {name} { dict get $::settings $name }

set placed_db $::env(PLACED_DB)
set floorplan_db $::env(FLOORPLAN_DB)
puts "Floorplan check: $placed_db against the settings in flow/*.mk"
read_db $placed_db
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

set passed 0
set failed 0
proc verdict {name faults detail} {
  if {[llength $faults]} {
    incr ::failed
    puts "FAIL $name: [llength $faults] faults, first: [join [lrange $faults 0 4] {; }]"
  } else {
    incr ::passed
    puts "PASS $name: $detail"
  }
}

proc um {value} { expr {$value / double($::dbu)} }

# Outline
set faults {}
set width [um [$die dx]]
set height [um [$die dy]]
set margin [setting CORE_MARGIN]
if {[$die xMin] != 0 || [$die yMin] != 0} { lappend faults "die does not start at the origin" }
# Fixed outline
if {abs($width - [setting DIE_WIDTH]) > 0.0005 || abs($height - [setting DIE_HEIGHT]) > 0.0005} {
  lappend faults [format "die %.3f x %.3f um, not the fixed %s x %s um" $width $height [setting DIE_WIDTH] [setting DIE_HEIGHT]]
}
foreach {side value} [list west [$core xMin] south [$core yMin] east [expr {[$die xMax] - [$core xMax]}] north [expr {[$die yMax] - [$core yMax]}]] {
  if {abs([um $value] - $margin) > 0.001} { lappend faults "core margin [um $value] um on the $side" }
}
verdict outline $faults [format "die %.3f x %.3f um, core margin %s um" $width $height $margin]

# Start utilization on the scan netlist of the floorplan
proc cell_area {block} {
  set cells 0.0
  set macros 0.0
  set taps 0.0
  set scan 0
  set plain 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set taps [expr {$taps + $area}]
    } elseif {[$master getType] eq "CORE_SPACER"} {
      continue
    } else {
      set cells [expr {$cells + $area}]
    }
    if {[string match SDF* [$master getName]]} { incr scan }
    if {[string match DFFHQN* [$master getName]]} { incr plain }
  }
  list $cells $macros $taps $scan $plain
}

set start [odb::dbDatabase_create]
odb::read_db $start $floorplan_db
set start_block [[$start getChip] getBlock]
lassign [cell_area $start_block] cells macros taps scan plain
set start_core [$start_block getCoreArea]
if {[$start_core dx] != [$core dx] || [$start_core dy] != [$core dy]} {
  error "Floorplan check: $floorplan_db and $placed_db have different cores, so they come from different runs"
}
set start_utilization [expr {100.0 * ($cells + $macros) / ([$start_core dx] * double([$start_core dy]))}]
set faults {}
# Report utilization, fail above 60%
if {$start_utilization <= 0 || $start_utilization > 60.0} {
  lappend faults [format "start utilization %.2f%% in the fixed outline" $start_utilization]
}
if {$scan == 0 || $plain > 16} { lappend faults "$scan scan flops and $plain plain flops after the swap" }
verdict utilization $faults [format "%.2f%% at floorplan with %d scan flops and %d plain flops left" $start_utilization $scan $plain]
odb::dbDatabase_destroy $start

lassign [cell_area $block] cells macros taps
set placed_cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] ni {CORE_WELLTAP CORE_SPACER}} { incr placed_cells }
}
puts [format "Floorplan check: %d cells, utilization %.2f%% with taps and repair, fill left out" $placed_cells [expr {100.0 * ($cells + $macros + $taps) / ([$core dx] * double([$core dy]))}]]

# SRAM placement, orientation and halos
set expected {
  u_ce_ram0  {MY south}
  u_ce_ram1  {R0 south}
  u_res_ram  {MY south}
  u_cov_ram0 {MY south}
  u_cov_ram1 {R0 south}
  u_sig_ram  {MY north}
}
set halo [expr {round([setting MACRO_HALO] * $dbu)}]
set faults {}
set srams [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {(u_\w+_ram\d?)[./]u_sram$} [$inst getName] -> wrapper] || ![dict exists $expected $wrapper]} {
    lappend faults "[$inst getName] is no known SRAM"
    continue
  }
  dict set srams $wrapper $inst
  lassign [dict get $expected $wrapper] orientation edge
  set box [$inst getBBox]
  if {[$inst getOrient] ne $orientation} { lappend faults "$wrapper is [$inst getOrient], not $orientation" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "$wrapper is [$inst getPlacementStatus]" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$wrapper leaves the core"
  }
  if {([$box xMin] - [$core xMin]) % 54 != 0 || ([$box yMin] - [$core yMin]) % 270 != 0} {
    lappend faults "$wrapper is off the site grid"
  }
  if {$edge eq "south" && [$box yMin] != [$core yMin]} { lappend faults "$wrapper is not on the south edge" }
  if {$edge eq "north" && [$core yMax] - [$box yMax] >= $halo + 270} { lappend faults "$wrapper is not on the north edge" }
  set keep_out [$inst getHalo]
  if {$keep_out eq "NULL"} {
    lappend faults "$wrapper has no halo"
  } elseif {[list [$keep_out xMin] [$keep_out yMin] [$keep_out xMax] [$keep_out yMax]] ne [list $halo $halo $halo $halo]} {
    lappend faults "$wrapper halo is not [setting MACRO_HALO] um"
  }
}
foreach wrapper [dict keys $expected] {
  if {![dict exists $srams $wrapper]} { lappend faults "$wrapper is missing" }
}
set names [dict keys $srams]
foreach first $names {
  foreach second $names {
    if {[string compare $first $second] >= 0} continue
    set a [[dict get $srams $first] getBBox]
    set b [[dict get $srams $second] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend faults "$first overlaps $second"
    }
  }
}
verdict srams $faults "[dict size $srams] SRAMs in place, orientation and halo as planned"

# Data flow order and channels
set faults {}
if {[dict size $srams] == 6} {
  set left {}
  foreach wrapper {u_ce_ram0 u_ce_ram1 u_res_ram u_cov_ram0 u_cov_ram1} {
    lappend left [[[dict get $srams $wrapper] getBBox] xMin]
  }
  if {$left ne [lsort -integer $left]} { lappend faults "SRAMs out of west to east order" }
  foreach {west east} {u_ce_ram0 u_ce_ram1 u_cov_ram0 u_cov_ram1} {
    set channel [um [expr {[[[dict get $srams $east] getBBox] xMin] - [[[dict get $srams $west] getBBox] xMax]}]]
    if {$channel < 12.0 - 0.054} { lappend faults [format "channel %s to %s is %.3f um" $west $east $channel] }
  }
  set lanes_left [expr {[[[dict get $srams u_res_ram] getBBox] xMax] + $halo}]
  set lanes_right [expr {[[[dict get $srams u_cov_ram0] getBBox] xMin] - $halo}]
} else {
  set lanes_left [$core xMin]
  set lanes_right [$core xMax]
}
verdict zones $faults [format "lanes zone %.3f to %.3f um" [um $lanes_left] [um $lanes_right]]

# Keep-outs: no row, and once legal no cell, within an SRAM's halo
set faults {}
set blocked {}
foreach inst [dict values $srams] {
  set box [$inst getBBox]
  lappend blocked [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
proc in_halo {box} {
  foreach area $::blocked {
    lassign $area name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} { return $name }
  }
  return ""
}
foreach row [$block getRows] {
  set name [in_halo [$row getBBox]]
  if {$name ne ""} { lappend faults "row [$row getName] in the halo of $name" }
}
set covered 0
foreach blockage [$block getBlockages] {
  if {[in_halo [$blockage getBBox]] ne ""} { incr covered }
}
if {$covered < [llength $blocked]} { lappend faults "$covered placement blockages over [llength $blocked] halos" }

# Cells count only once legalized, since global placement leaves them between rows
set legal 1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  if {($x - [$core xMin]) % 54 != 0 || ($y - [$core yMin]) % 270 != 0} { set legal 0; break }
}
if {$legal} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set name [in_halo [$inst getBBox]]
    if {$name ne ""} { lappend faults "[$inst getName] in the halo of $name" }
  }
  set detail "no row or cell within [setting MACRO_HALO] um of an SRAM, each halo blocked"
} else {
  set detail "no row within [setting MACRO_HALO] um of an SRAM and each halo blocked. Cells are not legal yet and were not judged"
}
verdict keep_outs $faults $detail

# Pin sides and layers
proc pin_side {port} {
  global die
  set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] == [$die xMin]} { return [list west $layer $box] }
  if {[$box xMax] == [$die xMax]} { return [list east $layer $box] }
  if {[$box yMin] == [$die yMin]} { return [list south $layer $box] }
  if {[$box yMax] == [$die yMax]} { return [list north $layer $box] }
  return [list inside $layer $box]
}

set across [setting IO_PLACER_H]
set along [setting IO_PLACER_V]
set faults {}
set counted [dict create]
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  set name [$port getName]
  if {[$port getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    lappend faults "$name is not placed"
    continue
  }
  switch -glob $name {
    ce_* - cim_* { set want [list west $across] }
    rec_* { set want [list east $across] }
    clk - rst_n - ring_* { set want [list north $along] }
    scan_* - test_mode { set want [list south $along] }
    default { set want [list none none] }
  }
  lassign [pin_side $port] side layer box
  if {[list $side $layer] ne $want} {
    lappend faults "$name on the $side edge in $layer, not [join $want { in }]"
    continue
  }
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$side eq "north" && abs($centre - [$die xMax] / 2) > [$die xMax] / 6} { lappend faults "$name is not near the middle of the north edge" }
  if {$side eq "south" && ($centre < $lanes_left || $centre > $lanes_right)} { lappend faults "$name is not under the lanes zone" }
  dict incr counted $side
}
verdict pins $faults "pins by edge: $counted"

# Routing layers
set faults {}
if {[setting MIN_ROUTING_LAYER] ne "M2" || [setting MAX_ROUTING_LAYER] ne "M7"} {
  lappend faults "signal layers [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER]"
}
set top [[$tech findLayer [setting MAX_ROUTING_LAYER]] getRoutingLevel]
foreach port [$block getBTerms] {
  set layers {}
  foreach pin [$port getBPins] { foreach box [$pin getBoxes] { lappend layers [[$box getTechLayer] getName] } }
  set layers [lsort -unique $layers]
  if {[$port getSigType] in {POWER GROUND}} {
    if {$layers ne [lindex [setting SUPPLY_LAYERS] end]} { lappend faults "supply pin [$port getName] on $layers" }
  } elseif {[[$tech findLayer [lindex $layers 0]] getRoutingLevel] > $top} {
    lappend faults "pin [$port getName] on $layers"
  }
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set mesh [dict create]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getWireShapeType] ne "DRCFILL"} { dict incr mesh [[$box getTechLayer] getName] }
    }
  }
  foreach layer [setting SUPPLY_LAYERS] {
    if {![dict exists $mesh $layer]} { lappend faults "$name has no $layer straps" }
  }
  foreach layer {M6 M7} {
    if {[dict exists $mesh $layer]} { lappend faults "$name has straps on $layer" }
  }
}
verdict layers $faults "signal [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER], supply mesh and pins on [setting SUPPLY_LAYERS]"

# Reserved M7 tracks
set m7 [$tech findLayer M7]
set period [setting M7_RESERVED_PERIOD]
set index [setting M7_RESERVED_INDEX]
set half [expr {round(0.016 * $dbu)}]
set pitch [expr {round(0.064 * $dbu)}]
set faults {}
set obstructed [dict create]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m7} continue
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax] && [$box getDX] >= 2 * $half} {
    dict set obstructed $centre 1
  }
}
set reserved 0
for {set track 0} {$half + $track * $pitch + $half <= [$die xMax]} {incr track} {
  if {$track % $period != $index} continue
  incr reserved
  if {![dict exists $obstructed [expr {$half + $track * $pitch}]]} { lappend faults "M7 track $track is not obstructed" }
}

# Block shapes on M7, one track wide on owned tracks
proc check_m7 {what x0 x1} {
  global half pitch period index
  set track [expr {round(($x0 + $x1) / 2.0 - $half) / $pitch}]
  set centre [expr {$half + $track * $pitch}]
  if {$x0 < $centre - $half || $x1 > $centre + $half} { return "$what at x [um $x0] to [um $x1] is not one M7 track wide" }
  if {$track % $period == $index} { return "$what at x [um $x0] lies on reserved track $track" }
  return ""
}
# A routed shape may be wider than a track, but must not overlap a reserved one
proc cross_m7 {what x0 x1} {
  global half pitch period index
  for {set track [expr {($x0 - 2 * $half) / $pitch}]} {$half + $track * $pitch - $half < $x1} {incr track} {
    set centre [expr {$half + $track * $pitch}]
    if {$track % $period == $index && $centre + $half > $x0} {
      return "$what at x [um $x0] to [um $x1] overlaps reserved track $track"
    }
  }
  return ""
}

set landings 0
set routed 0
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        if {[$box getTechLayer] eq $m7} {
          set fault [check_m7 "[$net getName] strap" [$box xMin] [$box xMax]]
          if {$fault ne ""} { lappend faults $fault }
        }
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} { set via [$box getTechVia] }
      lassign [$box getViaXY] x y
      foreach shape [$via getBoxes] {
        if {[$shape getTechLayer] ne $m7} continue
        incr landings
        set fault [check_m7 "[$net getName] via" [expr {$x + [$shape xMin]}] [expr {$x + [$shape xMax]}]]
        if {$fault ne ""} { lappend faults $fault }
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue

  # Read every routed segment and via shape on M7
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set step [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $step]} {
      set shape [$step cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lassign [$shape getViaXY] x y
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] ne $m7} continue
          incr routed
          set fault [cross_m7 "[$net getName] via" [expr {$x + [$box xMin]}] [expr {$x + [$box xMax]}]]
          if {$fault ne ""} { lappend faults $fault }
        }
      } elseif {[$shape getTechLayer] eq $m7} {
        incr routed
        set fault [cross_m7 "[$net getName] wire" [$shape xMin] [$shape xMax]]
        if {$fault ne ""} { lappend faults $fault }
      }
    }
  }
}
verdict m7_tracks $faults "$reserved reserved tracks obstructed over the die, $landings M7 via landings one track wide on owned tracks, $routed routed M7 shapes off the reserved tracks"

puts "floorplan: $passed passed, $failed failed"
if {$failed} { exit 1 }
