# Clock-pin slew at the typical corner, and the clock drivers to upsize
#
# The flow repairs at the slow and fast corners, but the specification limits the slew at every clock pin at the
# typical corner (60 ps on ASAP7). This session reads the routed base with its extracted parasitics at the typical
# corner alone, lists every clock pin whose slew exceeds SLEW_LIMIT_PS, and writes one line for each driver of such a
# pin's net: the instance and the next larger master of its family. flow/eco_repair.tcl applies the list.

proc fail {message} {
  puts "FAIL eco-clock-slew: $message"
  exit 1
}

foreach name {SLEW_DB SLEW_SDC SLEW_SPEF SLEW_LIBS SLEW_LIMIT_PS SLEW_OUTPUT PLATFORM_DIR} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { fail "$name is not set" }
}
foreach name {SLEW_DB SLEW_SDC SLEW_SPEF} {
  if {![file exists $::env($name)]} { fail "no file at $::env($name)" }
}
set limit $::env(SLEW_LIMIT_PS)

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $::env(SLEW_LIBS) { read_liberty $library }
read_db $::env(SLEW_DB)
set ::clock_tree_built 1
read_sdc $::env(SLEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SLEW_SPEF)

# Every register, SRAM and clock gate clock pin
set pins {}
foreach pin [all_registers -clock_pins] { dict set pins [get_full_name $pin] $pin }
foreach pin [get_pins -hierarchical */CLK] { dict set pins [get_full_name $pin] $pin }
if {[dict size $pins] == 0} { fail "no clock pin found" }

# Sizes of each family, smallest first
set families {
  {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
  {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx16f}
  {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
}
proc next_master {master} {
  if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $master -> size suffix]} { return "" }
  foreach family $::families {
    set index [lsearch -exact $family $size]
    if {$index >= 0 && $index + 1 < [llength $family]} {
      set name "[lindex $family [expr {$index + 1}]]$suffix"
      if {[[ord::get_db] findMaster $name] ne "NULL"} { return $name }
    }
  }
  return ""
}

# The pins over the limit, and the worst pin
proc pins_over {pins limit} {
  set over [dict create]
  set worst 0.0
  set worst_pin ""
  dict for {name pin} $pins {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || ![string is double -strict $slew]} { fail "no slew at $name" }
    if {$slew > $worst} { set worst $slew; set worst_pin $name }
    if {$slew > $limit} { dict set over $name $slew }
  }
  list $over $worst $worst_pin
}

proc driver_of {pin} {
  set driver ""
  foreach candidate [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set driver $candidate
  }
  if {$driver eq ""} { fail "no cell drives [get_full_name $pin]" }
  get_cells -of_objects $driver
}

# Upsize the driver of each pin over the limit by one size a round, with the routed wires kept, until every pin
# is within the limit. The slews are timed again after each round, so that a larger gate's input load counts.
set sized [dict create]
for {set round 1} {1} {incr round} {
  lassign [pins_over $pins $limit] over worst worst_pin
  puts [format "eco-clock-slew: round %d, %d clock pins, worst %.1f ps at %s, %d over %s ps" \
    $round [dict size $pins] $worst $worst_pin [dict size $over] $limit]
  if {[dict size $over] == 0} break
  if {$round > 4} { fail "[dict size $over] clock pins are still over $limit ps after 4 rounds" }
  set drivers [dict create]
  dict for {name slew} $over {
    set inst [driver_of [dict get $pins $name]]
    dict set drivers [get_full_name $inst] $inst
  }
  dict for {inst_name inst} $drivers {
    set master [get_property $inst ref_name]
    set bigger [next_master $master]
    if {$bigger eq ""} { fail "$inst_name ($master) drives a clock pin over $limit ps and has no larger size" }
    replace_cell $inst [lindex [get_lib_cells */$bigger] 0]
    dict set sized $inst_name $bigger
    puts "eco-clock-slew: $inst_name from $master to $bigger"
  }
}

set stream [open $::env(SLEW_OUTPUT) w]
dict for {inst bigger} $sized { puts $stream "$inst $bigger" }
close $stream
puts "eco-clock-slew: [dict size $sized] drivers to upsize, list in $::env(SLEW_OUTPUT)"
