# Spare cell islands

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
if {![info exists ::env(SPARE_REPORT)] || $::env(SPARE_REPORT) eq ""} {
  error "Spare cells: SPARE_REPORT is not set"
}

# Island contents, in placement order
# The flop and the tie cell go first, so that they sit nearest the grid point.
set spare_cells {
  flop SDFHx1_ASAP7_75t_L
  tie TIELOx1_ASAP7_75t_L
  nand2 NAND2x1_ASAP7_75t_L
  nor2 NOR2x1_ASAP7_75t_L
  aoi21 AOI21x1_ASAP7_75t_L
  oai21 OAI21x1_ASAP7_75t_L
  xor2 XOR2x1_ASAP7_75t_L
  inv1 INVx2_ASAP7_75t_L
  inv2 INVx2_ASAP7_75t_L
  buf1 BUFx2_ASAP7_75t_L
  buf2 BUFx2_ASAP7_75t_L
}
set spare_masters [dict create]
foreach {kind name} $spare_cells {
  set master [$db findMaster $name]
  if {$master eq "NULL"} { error "Spare cells: no cell $name" }
  dict set spare_masters $kind $master
}
set island_size [dict size $spare_masters]

# Count the design's cells
set cells 0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type eq "CORE_SPACER"} { error "Spare cells: filler [$inst getName] is still placed, remove the fillers first" }
  if {[string match spare_* [$inst getName]]} { error "Spare cells: [$inst getName] exists already" }
  if {$type eq "CORE" || $type eq "BLOCK"} { incr cells }
}

# Lay a grid of islands over the core, about 0.5% of the cells
set share 0.005
set core [$block getCoreArea]
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set wanted [expr {$share * $cells / $island_size}]
set grid_rows [expr {max(1, round(sqrt($wanted * $core_height / $core_width)))}]
set grid_columns [expr {max(1, round($wanted / $grid_rows))}]
puts "Spare cells: $cells cells, [expr {$grid_columns * $grid_rows}] islands of $island_size cells on a grid of $grid_columns by $grid_rows"

# Collect the row segments by height
set row_height 0
set segments [dict create]
foreach row [$block getRows] {
  set site [$row getSite]
  lassign [$row getOrigin] x y
  set width [$site getWidth]
  set count [$row getSiteCount]
  set row_height [$site getHeight]
  dict lappend segments $y [list $x [expr {$x + $count * $width}] $width [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $segments]]
set row_base [lindex $row_ys 0]
foreach y $row_ys {
  if {($y - $row_base) % $row_height} { error "Spare cells: row at y $y is off the row pitch of $row_height" }
}

# Mark each box on the rows it covers
proc spare_block_box {x0 y0 x1 y1} {
  upvar 1 occupied occupied row_base row_base row_height row_height
  set first [expr {max(0, ($y0 - $row_base) / $row_height)}]
  set last [expr {($y1 - 1 - $row_base) / $row_height}]
  for {set index $first} {$index <= $last} {incr index} {
    dict lappend occupied [expr {$row_base + $index * $row_height}] [list $x0 $x1]
  }
}

# Mark every placed cell, macro halo and placement blockage
set occupied [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    set x0 [expr {$x0 - [$halo xMin]}]
    set y0 [expr {$y0 - [$halo yMin]}]
    set x1 [expr {$x1 + [$halo xMax]}]
    set y1 [expr {$y1 + [$halo yMax]}]
  }
  spare_block_box $x0 $y0 $x1 $y1
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  spare_block_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# List the free gaps of each row, on its own site grid
set gaps [dict create]
set free_sites 0
foreach y $row_ys {
  set taken [lsort -integer -index 0 [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}]]
  set row_gaps {}
  foreach segment [lsort -integer -index 0 [dict get $segments $y]] {
    lassign $segment start end width orient
    set cursor $start
    foreach box [concat $taken [list [list $end $end]]] {
      lassign $box x0 x1
      if {$x1 <= $cursor} continue
      set gap_start [expr {$start + (($cursor - $start + $width - 1) / $width) * $width}]
      set gap_end [expr {$start + ((min($x0, $end) - $start) / $width) * $width}]
      if {$gap_end > $gap_start} {
        lappend row_gaps [list $gap_start $gap_end $width $orient]
        incr free_sites [expr {($gap_end - $gap_start) / $width}]
      }
      set cursor [expr {max($cursor, $x1)}]
      if {$cursor >= $end} break
    }
  }
  dict set gaps $y $row_gaps
}
puts "Spare cells: [llength $row_ys] rows, $free_sites free sites"

# Take the free site nearest a point for a cell of the given width
# Rows are searched outward from the point until a row is farther away than the best place found.
proc spare_take_site {width x y} {
  upvar 1 gaps gaps row_ys row_ys row_base row_base row_height row_height
  set centre [expr {max(0, min([llength $row_ys] - 1, ($y - $row_base - $row_height / 2) / $row_height))}]
  set best {}
  set best_cost inf
  for {set step 0} {$step < [llength $row_ys]} {incr step} {
    set searched 0
    foreach index [lsort -unique [list [expr {$centre - $step}] [expr {$centre + $step}]]] {
      if {$index < 0 || $index >= [llength $row_ys]} continue
      set row_y [lindex $row_ys $index]
      set dy [expr {abs($row_y + $row_height / 2 - $y)}]
      if {$dy >= $best_cost} continue
      incr searched
      set position 0
      foreach gap [dict get $gaps $row_y] {
        lassign $gap gap_start gap_end site_width orient
        if {$gap_end - $gap_start >= $width} {
          set place [expr {$x - $width / 2}]
          set place [expr {$gap_start + round(double($place - $gap_start) / $site_width) * $site_width}]
          set place [expr {max($gap_start, min($gap_end - $width, $place))}]
          set cost [expr {abs($place + $width / 2 - $x) + $dy}]
          if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $row_y $position $place $orient]
          }
        }
        incr position
      }
    }
    if {$searched == 0 && $best ne ""} break
  }
  if {$best eq ""} { return {} }

  # Split the gap around the cell
  lassign $best row_y position place orient
  set row_gaps [dict get $gaps $row_y]
  lassign [lindex $row_gaps $position] gap_start gap_end site_width
  set pieces {}
  if {$place > $gap_start} { lappend pieces [list $gap_start $place $site_width $orient] }
  if {$gap_end > $place + $width} { lappend pieces [list [expr {$place + $width}] $gap_end $site_width $orient] }
  dict set gaps $row_y [lreplace $row_gaps $position $position {*}$pieces]
  return [list $place $row_y $orient]
}

# Find the port behind a net through buffers, inverters and clock gates, with the inversion count
proc spare_net_root {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $inversions] }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return {} }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      if {[string match *INV* $master]} { incr inversions }
      set net [[$cell findITerm A] getNet]
    } else {
      return {}
    }
    if {$net eq "NULL"} { return {} }
  }
  return {}
}

# Whether a clock net comes through a clock gate
proc spare_net_gated {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return 0 }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} { return 1 }
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} { return 0 }
    set net [[$cell findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
  return 0
}

# Trace each scan flop's chain link back to the flop, latch or port before it
set flops [dict create]
set previous [dict create]
set crossing [dict create]
set clock_roots [dict create]
set clock_gated [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} { error "Spare cells: scan flop $name has no clock" }
  set clock_name [$clock_net getName]
  if {![dict exists $clock_roots $clock_name]} {
    dict set clock_roots $clock_name [spare_net_root $clock_net]
    dict set clock_gated $clock_name [spare_net_gated $clock_net]
  }
  set box [$inst getBBox]
  dict set flops $name [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    [dict get $clock_roots $clock_name] [dict get $clock_gated $clock_name]]

  set net [[$inst findITerm SI] getNet]
  set source {}
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { set source [list port [$bterm getName]] }
    }
    if {$source ne ""} break
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match SDF* $master]} {
      set source [list flop [$cell getName]]
      break
    }
    if {[string match DLL* $master]} {
      dict set crossing $name [$cell getName]
      set net [[$cell findITerm D] getNet]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      break
    }
  }
  if {$source eq ""} { error "Spare cells: the scan input of $name traces back to no flop or port" }
  dict set previous $name $source
}

# Put the flops of each chain in order from its scan input
set following [dict create]
set chains [dict create]
dict for {name source} $previous {
  lassign $source kind from
  if {$kind eq "port"} {
    if {![regexp {^scan_in\[(\d+)\]$} $from -> chain]} { error "Spare cells: $name takes its scan input from port $from" }
    dict set chains $chain [list $name]
  } else {
    if {[dict exists $following $from]} { error "Spare cells: the chain branches after $from" }
    dict set following $from $name
  }
}
set chain_of [dict create]
dict for {chain members} $chains {
  set name [lindex $members 0]
  while {[dict exists $following $name]} {
    set name [dict get $following $name]
    lappend members $name
  }
  dict set chains $chain $members
  foreach name $members { dict set chain_of $name $chain }
}
if {[dict size $chain_of] != [dict size $flops]} {
  error "Spare cells: [expr {[dict size $flops] - [dict size $chain_of]}] scan flops are on no chain"
}
set lengths [dict create]
dict for {chain members} $chains { dict set lengths $chain [llength $members] }
puts "Spare cells: [dict size $chains] chains of [tcl::mathfunc::min {*}[dict values $lengths]] to [tcl::mathfunc::max {*}[dict values $lengths]] flops"

# List the links between two clk flops, where a spare flop may go
set links {}
dict for {chain members} $chains {
  foreach from [lrange $members 0 end-1] to [lrange $members 1 end] {
    if {[lindex [dict get $flops $from] 3] ne {clk 0} || [lindex [dict get $flops $to] 3] ne {clk 0}} continue
    if {[dict exists $crossing $to]} continue
    lappend links [list $chain $from $to]
  }
}
if {[llength $links] == 0} { error "Spare cells: no chain has two neighbouring clk flops" }
set linked_chains [lsort -unique -integer [lmap link $links { lindex $link 0 }]]

# Find the flop nearest a point whose clock comes from the clk port
proc spare_nearest_flop {x y} {
  upvar 1 flops flops
  set best {}
  set best_distance inf
  dict for {name entry} $flops {
    lassign $entry inst flop_x flop_y root
    if {$root ne {clk 0}} continue
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $name
    }
  }
  return $best
}

# Free-running clk leaves: the nets that clock the clock gates and the ungated flops, each pin with its place
# Most are the tree's last buffers ahead of the gates, so one lies near every island.
set clock_points {}
set leaf_roots [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match ICG* $master] && ![string match SDF* $master]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} continue
  set name [$net getName]
  if {![dict exists $leaf_roots $name]} {
    dict set leaf_roots $name [expr {[spare_net_root $net] eq {clk 0} && ![spare_net_gated $net]}]
  }
  if {![dict get $leaf_roots $name]} continue
  set box [$inst getBBox]
  lappend clock_points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $net]
}
if {[llength $clock_points] == 0} { error "Spare cells: no free-running clk leaf" }
puts "Spare cells: [llength $clock_points] pins on [llength [lsort -unique [lmap point $clock_points { lindex $point 2 }]]] free-running clk leaves"

proc spare_nearest_leaf {x y} {
  upvar 1 clock_points clock_points
  set best {}
  set best_distance inf
  foreach point $clock_points {
    lassign $point point_x point_y net
    set distance [expr {abs($point_x - $x) + abs($point_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $net $distance]
    }
  }
  return $best
}

# Name the unit of an instance from its first two levels of hierarchy
proc spare_unit {name} {
  set levels [lrange [split $name /] 0 end-1]
  if {[llength $levels] == 0} { return top }
  join [lrange $levels 0 1] /
}

# Build each island
set supply_net [$block findNet VDD]
set ground_net [$block findNet VSS]
if {$supply_net eq "NULL" || $ground_net eq "NULL"} { error "Spare cells: no VDD or VSS net" }
set report [open $::env(SPARE_REPORT) w]
puts $report "island,cell,master,x,y"
set used_links [dict create]
set units [dict create]
set island_centres {}
set placed 0
set largest_offset 0
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $grid_columns} {incr column} {
    set island [expr {$row * $grid_columns + $column}]
    set grid_x [expr {[$core xMin] + round(($column + 0.5) * $core_width / $grid_columns)}]
    set grid_y [expr {[$core yMin] + round(($row + 0.5) * $core_height / $grid_rows)}]

    # Place the cells in the free sites nearest the grid point
    set island_cells [dict create]
    set island_offset 0
    set centre_x 0
    set centre_y 0
    dict for {kind master} $spare_masters {
      set site [spare_take_site [$master getWidth] $grid_x $grid_y]
      if {$site eq ""} { error "Spare cells: no free site for [$master getName] of island $island" }
      lassign $site x y orient
      set inst [odb::dbInst_create $block $master "spare_${island}_${kind}"]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict set island_cells $kind $inst
      set offset [expr {abs($x + [$master getWidth] / 2 - $grid_x) + abs($y + $row_height / 2 - $grid_y)}]
      set island_offset [expr {max($island_offset, $offset)}]
      incr centre_x [expr {$x + [$master getWidth] / 2}]
      incr centre_y [expr {$y + $row_height / 2}]
      puts $report [format "%d,%s,%s,%.3f,%.3f" $island [$inst getName] [$master getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      incr placed
    }

    # Tie every gate input and the flop's data input low
    # Net names must differ from the cells' names, which share one Verilog name space.
    set tie_net [odb::dbNet_create $block "spare_${island}_low"]
    if {$tie_net eq "NULL"} { error "Spare cells: net spare_${island}_low exists already" }
    [[dict get $island_cells tie] findITerm L] connect $tie_net
    dict for {kind inst} $island_cells {
      if {$kind eq "tie"} continue
      foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
        if {$kind eq "flop" && [$mterm getName] ne "D"} continue
        [$inst findITerm [$mterm getName]] connect $tie_net
      }
    }

    # Take the nearest free-running clk leaf, and the scan_en net of the nearest clk flop
    # A spare flop with its data input tied low then holds 0 after the first clock in every mode. Behind a clock
    # gate that never opens, its value would stay unknown, and the equivalence check cannot decide it. A later
    # change that needs a gated clock moves the flop's clock pin in metal to a gate's leaf.
    set flop [dict get $island_cells flop]
    set box [$flop getBBox]
    set flop_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set flop_y [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [spare_nearest_leaf $flop_x $flop_y] clock_net clock_distance
    set neighbour [spare_nearest_flop $flop_x $flop_y]
    set neighbour_inst [lindex [dict get $flops $neighbour] 0]
    set enable_net [[$neighbour_inst findITerm SE] getNet]
    if {[lindex [spare_net_root $enable_net] 0] ne "scan_en"} {
      error "Spare cells: the scan enable net [$enable_net getName] of $neighbour does not come from scan_en"
    }
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm SE] connect $enable_net
    dict incr units [spare_unit $neighbour]

    # Join the nearest link of a chain that is no more than one flop above the shortest that can take one
    set shortest [tcl::mathfunc::min {*}[lmap chain $linked_chains { dict get $lengths $chain }]]
    set best {}
    set best_cost inf
    foreach link $links {
      lassign $link chain from to
      if {[dict get $lengths $chain] > $shortest + 1 || [dict exists $used_links "$from $to"]} continue
      set from_entry [dict get $flops $from]
      set to_entry [dict get $flops $to]
      set cost [expr {abs([lindex $from_entry 1] - $flop_x) + abs([lindex $from_entry 2] - $flop_y) + \
        abs([lindex $to_entry 1] - $flop_x) + abs([lindex $to_entry 2] - $flop_y)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $link
      }
    }
    if {$best eq ""} { error "Spare cells: no free chain link for island $island" }
    lassign $best chain from to
    dict set used_links "$from $to" 1
    set to_input [[lindex [dict get $flops $to] 0] findITerm SI]
    set link_net [$to_input getNet]
    $to_input disconnect
    [$flop findITerm SI] connect $link_net
    set scan_net [odb::dbNet_create $block "spare_${island}_scan"]
    if {$scan_net eq "NULL"} { error "Spare cells: net spare_${island}_scan exists already" }
    [$flop findITerm QN] connect $scan_net
    $to_input connect $scan_net
    dict incr lengths $chain

    # Connect the supplies, then keep the gates and the tie cell as they are
    # global_connect skips dont_touch cells, so their supply pins are connected here. The flop stays free,
    # because a dont_touch sink stops the clock tree builder.
    dict for {kind inst} $island_cells {
      foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type eq "POWER"} { $iterm connect $supply_net }
        if {$type eq "GROUND"} { $iterm connect $ground_net }
      }
      if {$kind ne "flop"} { $inst setDoNotTouch 1 }
    }
    set centre_x [expr {$centre_x / $island_size}]
    set centre_y [expr {$centre_y / $island_size}]
    lappend island_centres [list $island $centre_x $centre_y]
    set largest_offset [expr {max($largest_offset, $island_offset)}]
    puts [format "Spare cells: island %d at (%.2f, %.2f) um, cells within %.2f um of the grid point, near %s" \
      $island [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}] [expr {double($island_offset) / $dbu}] \
      [spare_unit $neighbour]]
    puts [format "Spare cells: island %d flop on chain %s between %s and %s, clock %s, its nearest pin %.1f um away" \
      $island $chain $from $to [$clock_net getName] [expr {double($clock_distance) / $dbu}]]
  }
}
close $report

# Report the islands and the new chain lengths
puts "Spare cells: $placed cells in [expr {$grid_columns * $grid_rows}] islands, each with [join [lmap {kind name} $spare_cells { set name }] {, }]"
puts [format "Spare cells: every cell within %.2f um of its grid point, positions in %s" \
  [expr {double($largest_offset) / $dbu}] $::env(SPARE_REPORT)]
puts "Spare cells: islands by nearest unit: [join [lmap {unit count} [lsort -stride 2 -index 0 $units] { string cat $unit " " $count }] {, }]"

# Measure how far each unit's flops are from an island
set reach [dict create]
dict for {name entry} $flops {
  lassign $entry inst x y
  set nearest inf
  foreach centre $island_centres {
    set nearest [expr {min($nearest, abs([lindex $centre 1] - $x) + abs([lindex $centre 2] - $y))}]
  }
  set unit [spare_unit $name]
  if {![dict exists $reach $unit] || [dict get $reach $unit] < $nearest} { dict set reach $unit $nearest }
}
puts "Spare cells: farthest flop of each unit from an island (um): [join [lmap {unit distance} [lsort -stride 2 -index 0 $reach] \
  { format "%s %.1f" $unit [expr {double($distance) / $dbu}] }] {, }]"
set new_lengths [lmap chain [lsort -integer [dict keys $lengths]] { dict get $lengths $chain }]
puts "Spare cells: chain lengths now [tcl::mathfunc::min {*}$new_lengths] to [tcl::mathfunc::max {*}$new_lengths]: $new_lengths"
