# Clock insertion and port-register skew

proc fail {message} {
  puts "FAIL clock-report: $message"
  exit 1
}

foreach name {CLOCK_DB CLOCK_CORNER CLOCK_LIBS CLOCK_ROWS PLATFORM_DIR} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(CLOCK_CORNER)
if {![file exists $::env(CLOCK_DB)]} {
  fail "no database at $::env(CLOCK_DB)"
}
set spef ""
if {[info exists ::env(CLOCK_SPEF)]} {
  set spef [string trim $::env(CLOCK_SPEF)]
}
if {$spef ne "" && ![file exists $spef]} {
  fail "no SPEF at $spef"
}

# Read the corner's libraries and the database
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $::env(CLOCK_LIBS) {
  read_liberty $library
}
read_db $::env(CLOCK_DB)
puts "clock-report: $corner corner, $::env(CLOCK_DB)"

# Read the func constraints on the built tree
# The global tells the port budgets in common.sdc to count from the
# propagated mean arrival rather than from the ideal edge.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Load the parasitics
if {$spef ne ""} {
  read_spef $spef
  set parasitics "read from $spef"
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
puts "clock-report: parasitics $parasitics"

set failures {}
set rows {}
set clocks {clk ring_clk}

# Collect the SRAM masters
set macros {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      lappend macros [$master getName]
    }
  }
}

# Take the arrival at a clock pin midway between early and late, as the port budgets do
proc arrival {pin edge} {
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
  foreach time [list $early $late] {
    if {![string is double -strict $time] || abs($time) > 1e6} {
      return ""
    }
  }
  return [expr {0.5 * ($early + $late)}]
}

proc spread {times} {
  return [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
}

# Measure every sink of each clock
foreach clock $clocks {
  set registers($clock) {}
  set srams($clock) {}
  if {[get_clocks -quiet $clock] eq ""} {
    lappend failures "$clock is not defined at the $corner corner"
    continue
  }
  set unclocked 0
  foreach edge {rise fall} {
    foreach pin [all_registers -clock_pins -edge_triggered -${edge}_clock $clock] {
      set cell [get_cells -of_objects $pin]
      set time [arrival $pin $edge]
      if {$time eq ""} {
        incr unclocked
        continue
      }
      set pin_name [get_full_name $pin]
      if {[get_property $cell ref_name] in $macros} {
        dict set srams($clock) $pin_name $time
      } else {
        set cell_name [get_full_name $cell]
        dict set registers($clock) $pin_name $time
        lappend clock_pins($cell_name) $clock $pin_name
        set register_of($pin_name) $cell_name
      }
    }
  }
  if {$unclocked > 0} {
    lappend failures "$unclocked clock pins of $clock have no arrival at the $corner corner"
  }
  if {[dict size $registers($clock)] == 0} {
    lappend failures "$clock reaches no register at the $corner corner"
  }
}

# Tabulate the insertion delay
foreach clock $clocks {
  foreach sinks {registers srams} label {registers SRAMs} {
    set times [dict values [set ${sinks}($clock)]]
    if {[llength $times] == 0} {
      lappend rows [format "insertion %-9s %-10s %-6s %6d %8s %8s %8s" $clock $label $corner 0 none none none]
      continue
    }
    lappend rows [format "insertion %-9s %-10s %-6s %6d %8.1f %8.1f %8.1f" $clock $label $corner \
      [llength $times] [tcl::mathfunc::min {*}$times] \
      [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}] [tcl::mathfunc::max {*}$times]]
  }
}

# Find the port registers of each interface
# Clock and reset ports are left out. So are scan_en and test_mode, because
# func holds them constant and the fan-out stops at a constant.
set interfaces {ce_ cim_ rec_ ring_ scan_}
set skipped {rst_n ring_rst_n}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend skipped [get_full_name $source]
  }
}
foreach interface $interfaces {
  set port_registers($interface) {}
}
set register_cells {}
foreach cell [all_registers -cells -edge_triggered] {
  dict set register_cells [get_full_name $cell] 1
}
set unclocked {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $skipped || ![regexp {^([a-z]+_)} $name -> interface] || $interface ni $interfaces} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    set pins [get_fanout -from $port -flat -endpoints_only]
  } else {
    set pins [get_fanin -to $port -flat -startpoints_only]
  }
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      continue
    }
    set cell_name [get_full_name [get_cells -of_objects $pin]]
    if {[info exists clock_pins($cell_name)]} {
      foreach {clock pin_name} $clock_pins($cell_name) {
        dict set port_registers($interface) $pin_name $clock
      }
    } elseif {[dict exists $register_cells $cell_name]} {
      dict set unclocked $cell_name 1
    }
  }
}
if {[dict size $unclocked] > 0} {
  lappend failures "[dict size $unclocked] port registers have no clock at the $corner corner, for example [lindex [dict keys $unclocked] 0]"
}

# Tabulate the port-register skew per interface and clock
set core_ports {}
foreach interface $interfaces {
  set found 0
  foreach clock $clocks {
    set times {}
    dict for {pin_name pin_clock} $port_registers($interface) {
      if {$pin_clock eq $clock} {
        lappend times [dict get $registers($clock) $pin_name]
        # Judge only the functional ports, because scan ports are timed in mode shift at 10 ns
        if {$clock eq "clk" && $interface ne "scan_"} {
          dict set core_ports $pin_name $interface
        }
      }
    }
    if {[llength $times] == 0} {
      continue
    }
    incr found
    lappend rows [format "port %-10s %-9s %-6s %9d %8.1f %8.1f %8.1f" $interface $clock $corner \
      [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [spread $times]]
  }
  if {$found == 0} {
    lappend rows [format "port %-10s %-9s %-6s %9d %8s %8s %8s" $interface - $corner 0 none none none]
    # Scan ports reach registers only once the chains are stitched
    if {$interface ne "scan_"} {
      lappend failures "no port register found for $interface at the $corner corner"
    }
  }
}

# Judge the clk port registers together against 30 ps
set limit 30
if {[dict size $core_ports] == 0} {
  lappend failures "no clk port register found at the $corner corner"
} else {
  set ranked {}
  dict for {pin_name interface} $core_ports {
    lappend ranked [list [dict get $registers(clk) $pin_name] $pin_name $interface]
  }
  set ranked [lsort -real -index 0 $ranked]
  lassign [lindex $ranked 0] earliest_time earliest_pin earliest_interface
  lassign [lindex $ranked end] latest_time latest_pin latest_interface
  set skew [expr {$latest_time - $earliest_time}]
  lappend rows [format "port %-10s %-9s %-6s %9d %8.1f %8.1f %8.1f" all clk $corner \
    [llength $ranked] $earliest_time $latest_time $skew]
  set earliest $register_of($earliest_pin)
  set latest $register_of($latest_pin)
  if {$skew > $limit} {
    lappend failures [format "%s corner, clk port-register skew %.1f ps exceeds %d ps, latest %s (%s), earliest %s (%s)" \
      $corner $skew $limit $latest $latest_interface $earliest $earliest_interface]
  } else {
    set verdict [format "%s corner, clk port-register skew %.1f ps within %d ps" $corner $skew $limit]
  }
}

# Compare the global skew with report_clock_skew
with_output_to_variable skew_report {
  report_clock_skew -setup
}
set reported {}
set current ""
foreach line [split $skew_report "\n"] {
  if {[regexp {^Clock (\S+)} $line -> current]} {
    continue
  }
  if {$current ne "" && [regexp {^\s*(-?[0-9.]+) setup skew} $line -> figure]} {
    dict set reported $current $figure
  }
}
foreach clock $clocks {
  set times [dict values $registers($clock)]
  if {[llength $times] == 0} {
    continue
  }
  if {![dict exists $reported $clock]} {
    lappend failures "report_clock_skew gives no setup skew for $clock at the $corner corner"
    set figure none
  } else {
    set figure [format %.1f [dict get $reported $clock]]
  }
  lappend rows [format "global %-9s %-6s %9d %8.1f %10s" $clock $corner [llength $times] [spread $times] $figure]
}

# Write the rows for the report
set stream [open $::env(CLOCK_ROWS) w]
puts $stream "# $corner corner: [file tail $::env(CLOCK_DB)], parasitics $parasitics"
foreach row $rows {
  puts $stream $row
  puts "clock-report: $row"
}
foreach failure $failures {
  puts $stream "FAIL clock-report: $failure"
}
if {[llength $failures] == 0} {
  puts $stream "PASS clock-report: $verdict"
}
close $stream

foreach failure $failures {
  puts "FAIL clock-report: $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "PASS clock-report: $verdict"
