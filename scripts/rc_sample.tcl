# Wire sample for the parasitics comparison

# Read the slow corner's libraries and the database with estimated or extracted wires
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $::env(RC_LIBS) {
  read_liberty $library
}
read_db $::env(RC_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(RC_SPEF) eq ""} {
  if {![grt::have_routes]} { error "RC sample: $::env(RC_DB) has no global routes" }
  estimate_parasitics -global_routing
  set source "global-route estimates"
} else {
  read_spef $::env(RC_SPEF)
  set source "extracted wires from $::env(RC_SPEF)"
}
puts "RC sample: $::env(RC_DB) with $source"

# Write every tenth signal net of two to 33 pins: wire capacitance (fF) and slowest wire delay (ps)
set block [ord::get_db_block]
set out [open $::env(RC_OUT) w]
set seen 0
set written 0
foreach dbnet [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [$block getNets]] {
  if {[$dbnet getSigType] ne "SIGNAL" || [$dbnet isSpecial] || [$dbnet getBTermCount] > 0} continue
  set count [$dbnet getITermCount]
  if {$count < 2 || $count > 33} continue
  if {[incr seen] % 10} continue
  set net [get_nets -quiet [$dbnet getName]]
  if {$net eq ""} continue
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} continue
  set worst 0.0
  foreach load [get_pins -of_objects $net -filter "direction==input"] {
    foreach edge [get_timing_edges -from $driver -to $load] {
      set delay [get_property $edge delay_max_rise]
      if {$delay > $worst} { set worst $delay }
    }
  }
  set cap [expr {[$net wire_capacitance [sta::cmd_scene] max] * 1e15}]
  puts $out [format "%s\t%d\t%.4f\t%.3f" [$dbnet getName] $count $cap $worst]
  incr written
}
close $out
puts "RC sample: $written of $seen nets written to $::env(RC_OUT)"
