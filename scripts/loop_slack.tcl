# Accumulate loop slack per lane

proc fail {message} {
  puts "FAIL loop-slack: $message"
  exit 1
}

foreach name {LOOP_DB LOOP_CORNER LOOP_LIBS LOOP_LANES LOOP_REGISTERS LOOP_ROWS PLATFORM_DIR} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(LOOP_CORNER)
set lanes $::env(LOOP_LANES)
if {![string is integer -strict $lanes] || $lanes < 1} {
  fail "LOOP_LANES is '$lanes', not a lane count"
}
if {![file exists $::env(LOOP_DB)]} {
  fail "no database at $::env(LOOP_DB)"
}

# Read the corner's libraries, the database and the func constraints
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $::env(LOOP_LIBS) {
  read_liberty $library
}
read_db $::env(LOOP_DB)
read_sdc constraints/func.sdc
puts "loop-slack: $corner corner, $::env(LOOP_DB)"

# Load the parasitics
if {[info exists ::env(LOOP_SPEF)] && $::env(LOOP_SPEF) ne ""} {
  read_spef $::env(LOOP_SPEF)
  set parasitics "read from $::env(LOOP_SPEF)"
} else {
  set block [ord::get_db_block]
  set unplaced 0
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
  if {$unplaced > 0} {
    fail "$unplaced instances are not placed, so no parasitics can be estimated"
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# Propagate the clocks once the tree is built
# The tree is taken as built when the clk pin drives only buffers and
# inverters. Port budgets count from the mean clock arrival, so the common
# constraints are read again after the clocks are propagated.
set clock_loads 0
set tree_loads 0
foreach pin [get_pins -of_objects [get_nets clk]] {
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  incr clock_loads
  set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
  if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    incr tree_loads
  }
}
if {$clock_loads > 0 && $tree_loads == $clock_loads} {
  set_propagated_clock [all_clocks]
  source constraints/common.sdc
  set clocks "propagated"
} else {
  set clocks "ideal"
}
puts "loop-slack: clocks $clocks, parasitics $parasitics"

# Group the accumulator registers by lane
set lane_pattern {^u_engine/u_lanes/g_lane\[([0-9]+)\]\.u_lane/}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {[regexp $lane_pattern $name -> lane] && [regexp -- $::env(LOOP_REGISTERS) $name]} {
    lappend registers($lane) $cell
  }
}

# Time the loop of each lane
set rows {}
set failures 0
for {set lane 0} {$lane < $lanes} {incr lane} {
  if {![info exists registers($lane)]} {
    puts "loop-slack: lane $lane has no register matching '$::env(LOOP_REGISTERS)'"
    lappend rows [format "%-6s %-7s %12s %12s %6d" $lane $corner "none" "none" 0]
    incr failures
    continue
  }
  set cells $registers($lane)
  set data_pins [get_pins -of_objects $cells -filter "name == D"]
  set limit [expr {2 * [llength $cells]}]

  set worst {}
  set counts {}
  foreach delay {max min} {
    set paths [find_timing_paths -from $cells -to $data_pins -path_delay $delay \
      -group_path_count $limit -endpoint_path_count 1 -unique_paths_to_endpoint]
    set slack ""
    foreach path $paths {
      set path_slack [get_property $path slack]
      if {$slack eq "" || $path_slack < $slack} {
        set slack $path_slack
      }
    }
    lappend worst $slack
    lappend counts [llength $paths]
  }
  lassign $worst setup hold
  lassign $counts setup_count hold_count

  if {$setup_count == 0 || $hold_count == 0} {
    puts "loop-slack: lane $lane has [llength $cells] registers but $setup_count setup and $hold_count hold paths among them"
    lappend rows [format "%-6s %-7s %12s %12s %6d" $lane $corner \
      [expr {$setup_count ? [format %.1f $setup] : "none"}] \
      [expr {$hold_count ? [format %.1f $hold] : "none"}] $setup_count]
    incr failures
    continue
  }
  lappend rows [format "%-6s %-7s %12.1f %12.1f %6d" $lane $corner $setup $hold $setup_count]
  if {$setup < 0 || $hold < 0} {
    puts "loop-slack: lane $lane misses at the $corner corner (setup $setup ps, hold $hold ps)"
    incr failures
  }
}

# Write the rows for the report
set stream [open $::env(LOOP_ROWS) w]
puts $stream "# $corner corner: [file tail $::env(LOOP_DB)], clocks $clocks, parasitics $parasitics"
foreach row $rows {
  puts $stream $row
  puts "loop-slack: $row"
}
close $stream

if {$failures > 0} {
  fail "$failures of $lanes lanes failed at the $corner corner"
}
puts "PASS loop-slack: $lanes lanes meet setup and hold at the $corner corner"
