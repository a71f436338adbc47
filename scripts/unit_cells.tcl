# Standard cells by unit

proc fail {message} {
  puts "FAIL unit-cells: $message"
  exit 1
}

if {![info exists ::env(UNIT_DB)] || ![file exists $::env(UNIT_DB)]} {
  fail "no database at [expr {[info exists ::env(UNIT_DB)] ? $::env(UNIT_DB) : {UNIT_DB (not set)}}]"
}
read_db $::env(UNIT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "unit-cells: [file tail $::env(UNIT_DB)]"

# Units by instance name, first match wins
# Lanes are found by their generate index, so every lane gets its own row whatever the lane count.
set units {
  "Ingest"                  {u_ce_ingest/* u_cim_ingest/*}
  "Sequencer and precoder"  {u_engine/u_sequencer/* u_engine/u_residual_fetch/* u_engine/u_precoder/*}
  "Signal averager"         {u_engine/u_signal_averager/*}
  "Lane preload"            {u_engine/u_lanes/*}
  "Write-back"              {u_engine/u_writeback/*}
  "SINR front end"          {u_result/u_sinr/*}
  "Record queue and egress" {u_result/u_queue/* u_result/u_egress/*}
  "Ring and configuration"  {u_ring/* u_config/* u_ring_reset/*}
  "Top level"               {u_core_reset/* _[0-9]*_}
}

# Cells that the flow adds, by the last part of their name
# Repair names carry no unit, and under a hierarchical netlist they may also carry one, so they are matched first.
set added {
  "Clock tree"              {^(clkbuf_|clkload|clkinv_|delaybuf_)|_clock_buffer$|^(ungated|port)_balance}
  "Repair buffers"          {^(input|output|rebuffer|split|wire|hold|clone|max_length|max_cap|fanout|load_slew|gain|sizeup|place)_?[0-9]+$}
  "Scan ports and lockups"  {^scan_(in|out)_[0-9]+_buffer$|^scan_lockup_[0-9]+$}
}

# Spare cell islands of the version 1.1 ECO, named by island and kind at the top level
set spare_pattern {^spare_[0-9]+_[a-z]+[0-9]*$}

# Cells that the version 1.1 ECO adds, by their name without escapes
# The patch names its cells, and the new registers keep their RTL names.
# Bits 63:56 of the holding and copy registers are new in version 1.1.
set eco_kinds {
  "Patch cells" {
    {(^|/)eco_cell[0-9]+$}
  }
  "New registers" {
    {(^|/)acc_saturated\[[0-9]+\]}
    {(^|[/.])saturated_flag(\[|\$|$)}
    {(^|/)u_saturated_gate/}
    {(^|/)status_(hold|copy)\[(5[6-9]|6[0-3])\]}
  }
}

# Mark the ECO's cells only in a layout with a base
# A layout built from the RTL has the same registers under the same names.
proc eco_kind_of {inst} {
  if {![info exists ::env(UNIT_BASE_NAMES)]} { return "" }
  set name [string map {\\ {}} [$inst getName]]
  foreach {kind patterns} $::eco_kinds {
    foreach pattern $patterns {
      if {[regexp $pattern $name]} { return $kind }
    }
  }
  return ""
}

proc class_of {inst} {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    return "Fill"
  }
  if {[regexp $::spare_pattern [$inst getName]]} {
    return "Spare cells"
  }
  if {[$master getType] eq "CORE_WELLTAP" || [string match {TAPCELL*} [$master getName]]} {
    return "Taps"
  }
  if {[string match {TIE*} [$master getName]]} {
    return "Tie cells"
  }
  set name [$inst getName]
  set leaf [lindex [split $name /] end]
  foreach {class pattern} $::added {
    if {[regexp $pattern $leaf]} { return $class }
  }
  if {[regexp {^u_engine/u_lanes/g_lane\\\[([0-9]+)\\\]\.} $name -> lane]} {
    return "Lane $lane"
  }
  foreach {class patterns} $::units {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { return $class }
    }
  }
  return ""
}

# Classify every standard cell
set cells [dict create]
set area [dict create]
set eco_cells [dict create]
set eco_area [dict create]
set eco_members {}
set strays {}
set unplaced {}
set standard_cells 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {![string match CORE* [$master getType]]} {
    fail "[$inst getName] is a [$master getType] cell ([$master getName]), neither a standard cell nor a macro"
  }
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
    continue
  }
  incr standard_cells
  set class [class_of $inst]
  if {$class eq ""} {
    lappend strays "[$inst getName] ([$master getName])"
    continue
  }
  dict incr cells $class
  dict incr area $class [expr {[$master getWidth] * [$master getHeight]}]
  lappend members($class) $inst

  # Count the ECO's cells again, for a table of their own
  set eco_kind [eco_kind_of $inst]
  if {$eco_kind ne ""} {
    dict incr eco_cells [list $class $eco_kind]
    dict incr eco_area $class [expr {[$master getWidth] * [$master getHeight]}]
    lappend eco_members $inst
  }
}
if {[llength $unplaced]} {
  fail "[llength $unplaced] standard cells are not placed, first: [join [lrange $unplaced 0 4] {, }]"
}
if {[llength $strays]} {
  fail "cells outside every unit and class: [llength $strays], first: [join [lrange $strays 0 4] {, }]"
}

# Order the rows as the data flows, then the added cells
set lanes [lsort -dictionary [lsearch -all -inline [dict keys $cells] {Lane [0-9]*}]]
set order {}
foreach {class patterns} $units {
  if {$class eq "Lane preload"} { lappend order {*}$lanes }
  lappend order $class
}
lappend order {*}[dict keys $added] "Spare cells" "Tie cells" "Taps" "Fill"

# Reconcile the rows with the database
set counted [tcl::mathop::+ 0 {*}[dict values $cells]]
if {$counted != $standard_cells} {
  fail "the rows add up to $counted cells, the database holds $standard_cells placed standard cells"
}
# Fill is physical only, and the design area leaves it out
set fill_area [expr {[dict exists $area Fill] ? [dict get $area Fill] : 0}]
set cell_area [expr {([tcl::mathop::+ 0 {*}[dict values $area]] - $fill_area) / double($dbu * $dbu)}]
set macro_area 0.0
foreach inst $macros {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set design_area [expr {[rsz::design_area] * 1e12}]
if {abs($cell_area + $macro_area - $design_area) > 0.01} {
  fail [format "cells and macros cover %.2f um2, the database reports a design area of %.2f um2" \
    [expr {$cell_area + $macro_area}] $design_area]
}

# Print the table
set lines {}
lappend lines [format "%-26s %8s %12s %7s" Unit Cells "Area (um2)" Share]
set fill_count [expr {[dict exists $cells Fill] ? [dict get $cells Fill] : 0}]
foreach class $order {
  if {$class eq "Fill"} continue
  set count [expr {[dict exists $cells $class] ? [dict get $cells $class] : 0}]
  set class_area [expr {[dict exists $area $class] ? [dict get $area $class] / double($dbu * $dbu) : 0.0}]
  lappend lines [format "%-26s %8d %12.1f %6.1f%%" $class $count $class_area [expr {100.0 * $class_area / $cell_area}]]
}
lappend lines [format "%-26s %8d %12.1f %6.1f%%" Total [expr {$standard_cells - $fill_count}] $cell_area 100.0]
lappend lines [format "%-26s %8d %12.1f" "Fill, not in the total" $fill_count [expr {$fill_area / double($dbu * $dbu)}]]

# Print the ECO's cells by unit, already counted in the rows above
lappend lines ""
set eco_total [tcl::mathop::+ 0 {*}[dict values $eco_cells]]
if {$eco_total == 0} {
  lappend lines [expr {[info exists ::env(UNIT_BASE_NAMES)] ? "ECO: no patch cells and no registers of version 1.1" : "ECO: none marked, no base given"}]
} else {
  lappend lines [format "%-26s %8s %10s %12s" "ECO, by unit" Patch Registers "Area (um2)"]
  set eco_sums {0 0 0.0}
  foreach class $order {
    if {![dict exists $eco_area $class]} continue
    set row {}
    foreach kind [dict keys $eco_kinds] {
      lappend row [expr {[dict exists $eco_cells [list $class $kind]] ? [dict get $eco_cells [list $class $kind]] : 0}]
    }
    lappend row [expr {[dict get $eco_area $class] / double($dbu * $dbu)}]
    set eco_sums [lmap sum $eco_sums value $row { expr {$sum + $value} }]
    lappend lines [format "%-26s %8d %10d %12.1f" $class {*}$row]
  }
  lappend lines [format "%-26s %8d %10d %12.1f" "ECO total" {*}$eco_sums]
}
# Cells absent from a base database that carry no patch name: the ECO rounds' repair buffers and the copies of clock gates
# Fill, taps and spare cells are left out, because the round replaces the fill and the spare cells have a mark of their own.
set round_members {}
if {[info exists ::env(UNIT_BASE_NAMES)]} {
  if {![file exists $::env(UNIT_BASE_NAMES)]} {
    fail "no list of base cells at $::env(UNIT_BASE_NAMES)"
  }
  set names [open $::env(UNIT_BASE_NAMES)]
  set base_names [dict create]
  foreach name [split [read -nonewline $names] \n] { dict set base_names $name 1 }
  close $names
  if {[dict size $base_names] == 0} {
    fail "the list of base cells $::env(UNIT_BASE_NAMES) is empty"
  }
  set round_kinds [dict create]
  foreach class [dict keys $cells] {
    if {$class in {Fill Taps {Spare cells}}} continue
    foreach inst $members($class) {
      if {[eco_kind_of $inst] ne "" || [dict exists $base_names [$inst getName]]} continue
      lappend round_members $inst
      dict incr round_kinds "$class, [[$inst getMaster] getName]"
    }
  }
  lappend lines "" "Other new cells, absent from the base and without a patch name: [llength $round_members]"
  foreach kind [lsort -dictionary [dict keys $round_kinds]] {
    lappend lines [format "  %-50s %6d" $kind [dict get $round_kinds $kind]]
  }
}

foreach line $lines { puts $line }
puts [format "unit-cells: %d standard cells in %d rows match the database, with %d macros (%.1f um2) left out" \
  $standard_cells [llength $order] [llength $macros] $macro_area]
set spare_count [expr {[dict exists $cells {Spare cells}] ? [dict get $cells {Spare cells}] : 0}]
puts "unit-cells: $eco_total ECO cells are also counted in their units, and $spare_count spare cells in a row of their own"

if {[info exists ::env(UNIT_REPORT)]} {
  set report [open $::env(UNIT_REPORT) w]
  puts $report "Galena-IME standard cells by unit, [file tail $::env(UNIT_DB)]"
  puts $report ""
  foreach line $lines { puts $report $line }
  puts $report ""
  puts $report [format "Macros: %d, %.1f um2, not counted above" [llength $macros] $macro_area]
  close $report
  puts "unit-cells: wrote $::env(UNIT_REPORT)"
}

# Write the shapes for the layout picture
proc um {value} { format %.4f [expr {$value / double($::dbu)}] }
proc box {rect} { join [lmap value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] { um $value }] \t }
if {[info exists ::env(UNIT_SHAPES)]} {
  set shapes [open $::env(UNIT_SHAPES) w]
  set die [$block getDieArea]
  puts $shapes "die\t[box $die]"

  # Name each macro by its wrapper
  foreach inst $macros {
    set wrapper [file dirname [$inst getName]]
    if {$wrapper eq "."} { set wrapper [$inst getName] }
    puts $shapes "macro\t$wrapper\t[[$inst getMaster] getName]\t[box [$inst getBBox]]"
  }

  # Find the reserved M7 tracks among the obstructions
  set tracks 0
  foreach obstruction [$block getObstructions] {
    set rect [$obstruction getBBox]
    if {[[$rect getTechLayer] getName] ne "M7"} continue
    puts $shapes "track\t[box $rect]"
    incr tracks
  }
  if {$tracks == 0} {
    fail "the database has no M7 obstructions, so the picture would show no reserved tracks"
  }

  # Give each signal pin the edge that it lies on
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set boxes {}
    foreach bpin [$bterm getBPins] { lappend boxes {*}[$bpin getBoxes] }
    if {[llength $boxes] == 0} {
      fail "pin [$bterm getName] has no shape"
    }
    set rect [lindex $boxes 0]
    set distances [list \
      west [expr {[$rect xMin] - [$die xMin]}] east [expr {[$die xMax] - [$rect xMax]}] \
      south [expr {[$rect yMin] - [$die yMin]}] north [expr {[$die yMax] - [$rect yMax]}]]
    set edge [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
    puts $shapes "pin\t$edge\t[$bterm getName]\t[box $rect]"
  }

  foreach class $order {
    if {![info exists members($class)]} continue
    foreach inst $members($class) {
      puts $shapes "cell\t$class\t[box [$inst getBBox]]"
    }
  }

  # Repeat the ECO's cells, for the marks over their units
  foreach inst $eco_members {
    puts $shapes "eco\t[eco_kind_of $inst]\t[box [$inst getBBox]]"
  }
  foreach inst $round_members {
    puts $shapes "eco\tOther new cells\t[box [$inst getBBox]]"
  }
  close $shapes
  puts "unit-cells: wrote $::env(UNIT_SHAPES) with $tracks reserved tracks"
}

puts "PASS unit-cells: each of the $standard_cells placed standard cells is in exactly one row"
