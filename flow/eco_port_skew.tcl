# Port-register skew repair

# The tree step balances the clk port registers on estimated wires, and routing can spread them past the 30 ps
# target. Resizing their clock drivers on the extracted wires keeps the routing, and only the resized cells move.

proc fail {message} {
  puts "FAIL eco-port-skew: $message"
  exit 1
}

foreach name {SKEW_DB SKEW_SDC SKEW_SPEF SKEW_LIBS SKEW_TARGET_PS SKEW_ROUNDS SKEW_OUTPUT PLATFORM_DIR} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { fail "$name is not set" }
}
foreach name {SKEW_DB SKEW_SDC SKEW_SPEF} {
  if {![file exists $::env($name)]} { fail "no file at $::env($name)" }
}
set target $::env(SKEW_TARGET_PS)

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $::env(SKEW_LIBS) { read_liberty $library }
read_db $::env(SKEW_DB)
set ::clock_tree_built 1
read_sdc $::env(SKEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SKEW_SPEF)

# The clk registers that take or drive a functional port directly
set register_pins [dict create]
foreach pin [all_registers -clock_pins -edge_triggered -clock [get_clocks clk]] {
  dict set register_pins [get_full_name [get_cells -of_objects $pin]] $pin
}
set port_pins [dict create]
foreach port [get_ports {ce_* cim_* rec_*}] {
  if {[get_property $port direction] eq "input"} {
    set ends [get_fanout -from $port -flat -endpoints_only]
  } else {
    set ends [get_fanin -to $port -flat -startpoints_only]
  }
  foreach pin $ends {
    if {[get_property $pin is_port]} continue
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $register_pins $cell]} { dict set port_pins $cell [dict get $register_pins $cell] }
  }
}
if {[dict size $port_pins] == 0} { fail "no clk port register found" }

proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    fail "no arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

# The earliest and latest port registers and the spread
proc measure {} {
  set ranked {}
  dict for {cell pin} $::port_pins { lappend ranked [list [arrival $pin] $pin] }
  set ranked [lsort -real -index 0 $ranked]
  lassign [lindex $ranked 0] earliest earliest_pin
  lassign [lindex $ranked end] latest latest_pin
  list [expr {$latest - $earliest}] $earliest $earliest_pin $latest $latest_pin
}

proc worst_setup {} {
  set slack [sta::worst_slack_cmd max]
  if {![string is double -strict $slack]} { fail "no setup slack" }
  return [sta::time_sta_ui $slack]
}

proc driver_of {pin} {
  set driver ""
  foreach candidate [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set driver $candidate
  }
  if {$driver eq ""} { fail "no cell drives [get_full_name $pin]" }
  get_cells -of_objects $driver
}

# Sizes of each family, smallest first, and the thresholds that the flow uses, slowest first
set families {
  {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
  {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx16f}
  {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
}
set thresholds {L SL}

# Faster or slower masters of a driver: the other threshold at its size, and up to two sizes up or down at each
proc candidates {master faster} {
  if {![regexp {^([A-Za-z0-9]+)_ASAP7_75t_([A-Z]+)$} $master -> size vt]} { return {} }
  set vt_index [lsearch -exact $::thresholds $vt]
  if {$vt_index < 0} { return {} }
  set result {}
  foreach family $::families {
    set index [lsearch -exact $family $size]
    if {$index < 0} continue
    set step [expr {$faster ? 1 : -1}]
    set vts [expr {$faster ? [lrange $::thresholds $vt_index end] : [lrange $::thresholds 0 $vt_index]}]
    for {set k 0} {$k <= 2} {incr k} {
      set other [expr {$index + $k * $step}]
      if {$other < 0 || $other >= [llength $family]} break
      foreach other_vt $vts {
        set name "[lindex $family $other]_ASAP7_75t_$other_vt"
        if {$name eq $master} continue
        if {[llength [get_lib_cells -quiet */$name]] > 0} { lappend result $name }
      }
    }
  }
  return $result
}

set setup_before [worst_setup]
lassign [measure] spread earliest earliest_pin latest latest_pin
puts [format "eco-port-skew: %d port registers, %.1f to %.1f ps, spread %.1f ps, worst setup %.1f ps" \
  [dict size $port_pins] $earliest $latest $spread $setup_before]
set original [dict create]
set sized [dict create]

# The port registers' clock pins of each driver
proc port_pins_by_driver {} {
  set groups [dict create]
  dict for {cell pin} $::port_pins {
    set inst [driver_of $pin]
    dict lappend groups [get_full_name $inst] $pin
  }
  return $groups
}
proc group_range {pins} {
  set times [lmap pin $pins { arrival $pin }]
  list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

# Resize one driver to the candidate that moves its port registers furthest in the wanted direction, with the worst
# setup slack at or above 0 and its registers kept inside the bound. Gives the new master, or "" when none helps.
proc resize_group {inst_name pins faster bound} {
  set inst [get_cells $inst_name]
  set master [get_property $inst ref_name]
  lassign [group_range $pins] low high
  set best ""
  set best_value [expr {$faster ? $high - 0.1 : $low + 0.1}]
  foreach candidate [candidates $master $faster] {
    replace_cell $inst [lindex [get_lib_cells */$candidate] 0]
    lassign [group_range $pins] trial_low trial_high
    set slack [worst_setup]
    replace_cell $inst [lindex [get_lib_cells */$master] 0]
    if {$slack < 0} continue
    if {$faster && $trial_high < $best_value && $trial_low >= $bound} {
      set best $candidate
      set best_value $trial_high
    } elseif {!$faster && $trial_low > $best_value && $trial_high <= $bound} {
      set best $candidate
      set best_value $trial_low
    }
  }
  if {$best eq ""} { return "" }
  replace_cell $inst [lindex [get_lib_cells */$best] 0]
  if {![dict exists $::original $inst_name]} { dict set ::original $inst_name $master }
  dict set ::sized $inst_name $best
  puts [format "eco-port-skew: %s from %s to %s, its port registers %.1f..%.1f ps before" $inst_name $master $best $low $high]
  return $best
}

# Each round speeds up the drivers of the registers that lie more than the target after the earliest; when none of
# them can move, it slows down the drivers of the registers that lie more than the target before the latest.
for {set round 1} {$spread > $target} {incr round} {
  if {$round > $::env(SKEW_ROUNDS)} { fail [format "spread %.1f ps is still over %s ps after %d rounds" $spread $target $::env(SKEW_ROUNDS)] }
  set changed 0
  dict for {inst_name pins} [port_pins_by_driver] {
    lassign [group_range $pins] low high
    if {$high > $earliest + $target && [resize_group $inst_name $pins 1 $earliest] ne ""} { incr changed }
  }
  if {$changed == 0} {
    dict for {inst_name pins} [port_pins_by_driver] {
      lassign [group_range $pins] low high
      if {$low < $latest - $target && [resize_group $inst_name $pins 0 $latest] ne ""} { incr changed }
    }
  }
  if {$changed == 0} { fail [format "no driver resize narrows the spread of %.1f ps" $spread] }
  lassign [measure] spread earliest earliest_pin latest latest_pin
  puts [format "eco-port-skew: round %d, %d drivers resized, %.1f to %.1f ps, spread %.1f ps, worst setup %.1f ps" \
    $round $changed $earliest $latest $spread [worst_setup]]
}

set stream [open $::env(SKEW_OUTPUT) w]
dict for {inst_name master} $sized {
  if {$master ne [dict get $original $inst_name]} { puts $stream "$inst_name $master" }
}
close $stream
puts [format "eco-port-skew: spread %.1f ps within %s ps, worst setup %.1f ps (%.1f before), %d drivers to resize, list in %s" \
  $spread $target [worst_setup] $setup_before [dict size $sized] $::env(SKEW_OUTPUT)]
