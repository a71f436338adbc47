# Clock tree completion

# Restitch the scan chains along the tree
source [file join [file dirname [info script]] scan_reorder.tcl]

set block [ord::get_db_block]

# Find whether a clock net reaches its port through buffers only
proc ungated_clock_net {net port} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} { return 1 }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return 0 }
    set cell [[$driver getInst] getMaster]
    if {![string match BUF* [$cell getName]]} { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Collect the clk leaf nets and their load places
# Scan flops (SDF*) and clock gates (ICG*) are the loads that count.
set leaves {}
foreach net [$block getNets] {
  set driver NULL
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match {[SI][DC]*} [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks [[$iterm getInst] getLocation]
    }
  }
  if {$driver eq "NULL" || [llength $sinks] == 0} continue
  if {![ungated_clock_net $net clk]} continue
  lappend leaves [list $net $sinks]
}
if {[llength $leaves] == 0} { error "Clock tree: no leaf net of the clk tree drives clock gates or flops" }

# Give each SRAM clock pin a buffer of its own beside it
# The buffer hangs on the nearest leaf net beside the clock gates there, so that the SRAM is clocked one cell after
# the leaf like the gated flops.
set dbu [$block getDbUnitsPerMicron]
foreach entry $::sram_clock_pins {
  lassign $entry pin original
  set sram [$pin getInst]
  if {$original ne "clk"} { error "Clock tree: [$sram getName] was clocked by $original, not clk" }
  lassign [$pin getAvgXY] found x y
  set best {}
  set best_distance inf
  foreach leaf $leaves {
    lassign $leaf net sinks
    foreach sink $sinks {
      lassign $sink sink_x sink_y
      set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$distance < $best_distance} { set best $net; set best_distance $distance }
    }
  }

  set name "[string map {/ _} [$sram getName]]_clock_buffer"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_SRAM_CLOCK_BUFFER)] $name]
  [$buffer findITerm A] connect $best
  set net [odb::dbNet_create $block "${name}_out"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set box [$sram getBBox]
  set clearance [expr {round(($::env(MACRO_HALO) + 1) * $dbu)}]
  if {$x - [$box xMin] < [$box xMax] - $x} {
    $buffer setLocation [expr {[$box xMin] - $clearance}] $y
  } else {
    $buffer setLocation [expr {[$box xMax] + $clearance}] $y
  }
  $buffer setPlacementStatus PLACED
  puts [format "Clock tree: %s clk from %s beside it, on leaf net %s, whose nearest load is %.1f um away" \
    [$sram getName] $name [$best getName] [expr {$best_distance / double($dbu)}]]
}
global_connect

# Read the constraints again with the tree built
# Port budgets count from the mean arrival at the registers, which is known only now.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_skew

# Balance the port registers, then count the port budgets from the new mean arrival
source [file join [file dirname [info script]] cts_balance.tcl]
source $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_skew

# Legalize the SRAM clock buffers, then repair setup and hold and legalize again
detailed_placement
estimate_parasitics -placement
set ::env(HOLD_SLACK_MARGIN) $::env(CTS_HOLD_MARGIN)
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
