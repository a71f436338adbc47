# Clock tree comparison

# Read one corner's libraries, the database and the flow's constraints with the tree built
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $::env(TREE_LIBS) {
  read_liberty $library
}
read_db $::env(TREE_DB)
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set block [ord::get_db_block]
set corner $::env(TREE_CORNER)
puts "Clock tree report: $::env(TREE_DB) at the $corner corner, parasitics estimated from placement"

# Count the clock cells and their area
set counts [dict create]
set areas [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    regsub {x.*$} [$master getName] {} kind
    dict incr counts $kind
    if {![dict exists $areas $kind]} { dict set areas $kind 0.0 }
    dict set areas $kind [expr {[dict get $areas $kind] + [$master getWidth] * [$master getHeight] / 1e6}]
  }
}
dict for {kind count} $counts {
  puts [format "Clock cells: %-8s %5d cells, %8.1f um2" $kind $count [dict get $areas $kind]]
}

# Report insertion delay at the register clock pins of clk
set arrivals {}
foreach pin [all_registers -clock_pins -edge_triggered -clock [get_clocks clk]] {
  lappend arrivals [get_property $pin arrival_max_rise]
}
set arrivals [lsort -real $arrivals]
puts [format "Insertion delay (%s): %d clk register pins, min %.1f, mean %.1f, max %.1f ps" $corner [llength $arrivals] \
  [lindex $arrivals 0] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [lindex $arrivals end]]

# Report the common clock path of the ten worst setup paths
set paths [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
set shown 0
foreach path $paths {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  if {[get_cells -quiet -of_objects $start] eq "" || [get_cells -quiet -of_objects $end] eq ""} continue
  if {[incr shown] > 10} break
  set slack [get_property $path slack]
  set launch_cells {}
  set capture_cells {}
  foreach {side pin} [list launch $start capture $end] {
    set cell [get_cells -of_objects $pin]
    set clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock==1"]
    set net [[[sta::sta_to_db_inst $cell] findITerm [get_property [lindex $clock_pin 0] lib_pin_name]] getNet]
    set chain {}
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
      set driver NULL
      foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      lappend chain [$inst getName]
      set input NULL
      foreach iterm [$inst getITerms] { if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { set input $iterm } }
      if {$input eq "NULL"} break
      set net [$input getNet]
    }
    set ${side}_cells $chain
  }
  set common 0
  foreach cell [lreverse $launch_cells] { if {$cell in $capture_cells} { incr common } }
  puts [format "Worst path: slack %.1f ps, %s -> %s, clock cells launch %d, capture %d, common %d" $slack \
    [get_full_name $start] [get_full_name $end] [llength $launch_cells] [llength $capture_cells] $common]
}
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

# Report the clock slew at the register clock pins
set worst 0.0
set over 0
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max_rise]
  if {$slew > $worst} { set worst $slew }
  if {$slew > $::env(CTS_CLOCK_SLEW)} { incr over }
}
puts [format "Clock slew: worst %.1f ps at the %s corner, %d pins over %s ps" $worst $corner $over $::env(CTS_CLOCK_SLEW)]
report_power
