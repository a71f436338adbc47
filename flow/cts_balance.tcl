# Clock tree balance

# Balance the ungated registers against the gated ones at the leaves
# Each clock gate sits at the leaf level and adds its own delay to its registers, so the few ungated clk registers
# are clocked one gate delay early. Where the gap is more than half a buffer delay, each leaf net's ungated
# registers get one buffer of their own.
proc balance_gated {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} { return 0 }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { error "Clock balance: clock net [$net getName] has no driver" }
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} { return 1 }
    set net [[$cell findITerm A] getNet]
  }
  error "Clock balance: clock net [$net getName] is too deep"
}

proc balance_means {} {
  set sums {0.0 0.0}
  set counts {0 0}
  set ungated {}
  foreach pin [all_registers -clock_pins -edge_triggered -clock [get_clocks clk]] {
    set cell [get_cells -of_objects $pin]
    if {[string match fakeram* [get_property $cell ref_name]]} continue
    set iterm [[sta::sta_to_db_inst $cell] findITerm [get_property $pin lib_pin_name]]
    set gated [balance_gated [$iterm getNet]]
    lset sums $gated [expr {[lindex $sums $gated] + [get_property $pin arrival_max_rise]}]
    lset counts $gated [expr {[lindex $counts $gated] + 1}]
    if {!$gated} { lappend ungated $pin }
  }
  if {[lindex $counts 1] == 0} { error "Clock balance: no gated clk register" }
  set ungated_mean [expr {[lindex $counts 0] ? [lindex $sums 0] / [lindex $counts 0] : 0.0}]
  list $ungated_mean [expr {[lindex $sums 1] / [lindex $counts 1]}] $ungated [lindex $counts 0] [lindex $counts 1]
}

lassign [balance_means] ungated_mean gated_mean ungated_pins ungated_count gated_count
puts [format "Clock balance: %d ungated registers at %.1f ps, %d gated at %.1f ps (mean, slow)" $ungated_count $ungated_mean $gated_count $gated_mean]
set leaf_buffers 0
if {$ungated_count > 0 && $gated_mean - $ungated_mean > $::env(CTS_BALANCE_FIRST_DELAY) / 2.0} {
  set groups [dict create]
  foreach pin $ungated_pins {
    dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  dict for {net pins} $groups {
    set xs {}
    set ys {}
    foreach pin $pins {
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}]
    set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
    insert_buffer -buffer_cell $::env(CTS_BALANCE_BUFFER) -net [get_nets $net] -load_pins $pins -location [list $x $y] \
      -buffer_name ungated_balance -net_name ungated_balance
    incr leaf_buffers
  }
  estimate_parasitics -placement
  lassign [balance_means] ungated_mean gated_mean
  puts [format "Clock balance: %d leaf buffers; ungated registers now at %.1f ps, gated at %.1f ps" $leaf_buffers $ungated_mean $gated_mean]
}

# Port register balance

# Delay the early clk port registers toward the latest one
# Each round puts one buffer between a leaf net and the early port registers on it, to bring them within the
# tolerance of the latest one.
set balance_cell $::env(CTS_BALANCE_BUFFER)
set balance_tolerance $::env(CTS_BALANCE_TOLERANCE)

proc balance_arrival {pin} {
  get_property $pin arrival_max_rise
}

# Find the clock pins of the registers that take or drive a functional port directly
set register_clock_pins [dict create]
foreach pin [all_registers -clock_pins -edge_triggered -clock [get_clocks clk]] {
  set cell [get_cells -of_objects $pin]
  if {[string match fakeram* [get_property $cell ref_name]]} continue
  dict set register_clock_pins [get_full_name $cell] $pin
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
    if {[dict exists $register_clock_pins $cell]} { dict set port_pins $cell [dict get $register_clock_pins $cell] }
  }
}
if {[dict size $port_pins] == 0} { error "Port balance: no clk port register found" }

# The first buffer of a group also drives the group's wire, so it counts for about twice a later one.
set buffer_delay $::env(CTS_BALANCE_FIRST_DELAY)
set added 0
set target {}
for {set round 1} {$round <= $::env(CTS_BALANCE_ROUNDS)} {incr round} {
  set arrivals [dict create]
  dict for {cell pin} $port_pins { dict set arrivals $cell [balance_arrival $pin] }
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
  if {$target eq ""} { set target $latest }
  set latest_register [lindex [lsort -real -stride 2 -index 1 $arrivals] end-1]
  puts [format "Port balance: round %d, %d port registers from %.1f to %.1f ps (%s), target %.1f ps" $round [dict size $arrivals] $earliest $latest $latest_register $target]
  if {$target - $earliest <= $balance_tolerance} break

  # Group the early registers by clock net
  set groups [dict create]
  dict for {cell time} $arrivals {
    if {$target - $time < $balance_tolerance} continue
    set pin [dict get $port_pins $cell]
    dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
  }

  # Buffer each group whose latest register can take a buffer delay without passing the target
  set inserted 0
  dict for {net pins} $groups {
    set group_latest [tcl::mathfunc::max {*}[lmap pin $pins { balance_arrival $pin }]]
    if {$group_latest + $buffer_delay > $target} continue
    set xs {}
    set ys {}
    foreach pin $pins {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}]
    set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
    insert_buffer -buffer_cell $balance_cell -net [get_nets $net] -load_pins $pins -location [list $x $y] \
      -buffer_name port_balance -net_name port_balance
    incr inserted
  }
  incr added $inserted
  if {$inserted == 0} break

  # Measure the buffer delay for the next round
  set before [dict create]
  dict for {cell time} $arrivals { dict set before $cell $time }
  estimate_parasitics -placement
  set shifts {}
  dict for {net pins} $groups {
    foreach pin $pins {
      set cell [get_full_name [get_cells -of_objects $pin]]
      set shift [expr {[balance_arrival $pin] - [dict get $before $cell]}]
      if {$shift > 2.0} { lappend shifts $shift }
    }
  }
  if {[llength $shifts] > 0} { set buffer_delay [expr {[tcl::mathop::+ {*}$shifts] / double([llength $shifts])}] }
  puts [format "Port balance: %d buffers added, each about %.1f ps" $inserted $buffer_delay]
}
puts "Port balance: $added buffers in all"

# Port register gate sizing
# A buffer moves a group by about 25 ps, too coarse for the last few ps, and routing added 8 ps to run I's spread.
# Grow the gates of the latest port registers and shrink those of the earliest, one size a round.
set gate_sizes $::env(CTS_BALANCE_GATE_SIZES)
set window $::env(CTS_BALANCE_WINDOW)
set resized 0
for {set round 1} {$round <= $::env(CTS_BALANCE_ROUNDS)} {incr round} {
  set arrivals [dict create]
  dict for {cell pin} $port_pins { dict set arrivals $cell [balance_arrival $pin] }
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
  puts [format "Port gate sizing: round %d, port registers from %.1f to %.1f ps, spread %.1f ps" $round $earliest $latest [expr {$latest - $earliest}]]
  if {$latest - $earliest <= $window} break
  set middle [expr {0.5 * ($latest + $earliest)}]
  set changes {}
  dict for {cell time} $arrivals {
    set net [get_nets -of_objects [dict get $port_pins $cell]]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set gate [get_cells -of_objects $driver]
    set index [lsearch -exact $gate_sizes [get_property $gate ref_name]]
    if {$index < 0} continue
    if {$time > $middle + $window / 2.0 && $index + 1 < [llength $gate_sizes]} {
      dict set changes [get_full_name $gate] [lindex $gate_sizes [expr {$index + 1}]]
    } elseif {$time < $middle - $window / 2.0 && $index > 0 && ![dict exists $changes [get_full_name $gate]]} {
      dict set changes [get_full_name $gate] [lindex $gate_sizes [expr {$index - 1}]]
    }
  }
  if {[dict size $changes] == 0} break
  dict for {gate size} $changes {
    replace_cell [get_cells $gate] [lindex [get_lib_cells */$size] 0]
  }
  incr resized [dict size $changes]
  estimate_parasitics -placement
}
puts "Port gate sizing: $resized gate sizes changed in all"
