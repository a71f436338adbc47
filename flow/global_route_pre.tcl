# Global route preparation

# Set the layer adjustments
# Long nets, the SRAM and preload buses among them, then take M5 to M7 and leave the pin-access layers to the
# detailed router. M7's reserved tracks are already blocked by the floorplan.
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
source [file join [file dirname [info script]] design_rules.tcl]

# Set the repair margins
set ::env(SETUP_SLACK_MARGIN) $::env(GRT_SETUP_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(GRT_HOLD_MARGIN)

# Find the SRAM clock pins and the input port registers
# The port registers are those that capture a stream, ring or scan input. Clock gates are left out, because a
# pin uncertainty on a gate would reach every register behind it.
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "name == clk"]
if {[llength $sram_clock_pins] != 6} { error "Global route: [llength $sram_clock_pins] SRAM clock pins, not 6" }
set port_registers [dict create]
set inputs [get_ports -filter "direction == input" {ce_* cim_* rec_* ring_in ring_shift ring_update ring_capture scan_in[*]}]
foreach pin [get_fanout -from $inputs -flat -endpoints_only] {
  if {[get_property $pin is_port]} continue
  set cell [get_cells -of_objects $pin]
  if {[string match ICG* [get_property $cell ref_name]]} continue
  dict set port_registers [get_full_name $cell] [get_pins -of_objects $cell -filter "name == CLK"]
}
set register_clock_pins [concat {*}[dict values $port_registers]]
if {[llength $register_clock_pins] == 0} { error "Global route: no input port register found" }

# Raise the hold margin at those pins
# Run I's extracted wires into the SRAM data inputs were faster than the estimate and missed hold, as did one
# scan input, and in run K five stream inputs. A pin uncertainty replaces the clock's, so setup keeps the clocks'
# value and hold gets the margin on top.
set margin_pins [concat $sram_clock_pins $register_clock_pins]
proc worst_input_slacks {clock_pins} {
  set worst {}
  foreach clock_pin $clock_pins {
    set name [get_property $clock_pin lib_pin_name]
    set inputs [get_pins -of_objects [get_cells -of_objects $clock_pin] -filter "direction == input && lib_pin_name != $name"]
    set setup [tcl::mathfunc::min {*}[lmap pin $inputs { get_property $pin slack_max }]]
    set hold [tcl::mathfunc::min {*}[lmap pin $inputs { get_property $pin slack_min }]]
    lappend worst [list $setup $hold]
  }
  return $worst
}
set slacks_before [worst_input_slacks $margin_pins]
set_clock_uncertainty -setup $::env(GRT_CLOCK_SETUP_UNCERTAINTY) $margin_pins
set_clock_uncertainty -hold [expr {$::env(GRT_CLOCK_HOLD_UNCERTAINTY) + $::env(GRT_PIN_HOLD_MARGIN)}] $margin_pins

# Check that only hold moved, by the margin
foreach pin $margin_pins before $slacks_before after [worst_input_slacks $margin_pins] {
  lassign $before setup_before hold_before
  lassign $after setup_after hold_after
  if {[string is double -strict $setup_before] && abs($setup_before) < 1e6 && abs($setup_after - $setup_before) > 0.01} {
    error "Global route: setup slack at [get_full_name $pin] moved from $setup_before to $setup_after"
  }
  if {[string is double -strict $hold_before] && abs($hold_before) < 1e6
      && abs($hold_before - $hold_after - $::env(GRT_PIN_HOLD_MARGIN)) > 0.01} {
    error "Global route: hold slack at [get_full_name $pin] moved from $hold_before to $hold_after, not by the margin"
  }
}
puts "Global route: hold margin raised by $::env(GRT_PIN_HOLD_MARGIN) ps at [llength $sram_clock_pins] SRAM clock pins and [llength $register_clock_pins] input port registers"
