# Post-route ECO in the routing session
# The detailed router does not take over the wires of a database routed in another session (runs/r08), so the
# repair against extracted wires runs here, after the detailed route, and routes its changes in the same session.

source [file join [file dirname [info script]] design_rules.tcl]
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set block [ord::get_db_block]

# Keep the routed database before the ECO
orfs_write_db $::env(RESULTS_DIR)/5_2_route_drt.odb

# Extract the routed wires and read them at every corner
define_process_corner -ext_model_index 0 X
proc eco_extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  file delete $::env(DESIGN_NAME).totCap
  foreach corner [sta::scenes] {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

proc eco_report {label} {
  puts "ECO $label:"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators -format end
  foreach corner [sta::scenes] {
    report_checks -path_delay max -scenes $corner -group_path_count 1 -format end
    report_checks -path_delay min -scenes $corner -group_path_count 1 -format end
  }
}

# Every net's connections and every instance's place, to find what the repair touched
proc eco_snapshot {} {
  set state [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]@[[$inst getMaster] getName]"
    }
    foreach bterm [$net getBTerms] { lappend pins "port [$bterm getName]" }
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}

eco_extract 5_2_route_eco_before
eco_report before

# Repair against the extracted wires
set before [eco_snapshot]
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
detailed_placement
global_connect

# Take up the wires of every net whose pins were added, removed, resized or moved
set after [eco_snapshot]
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr touched
}
puts "ECO: $touched nets to route again"
global_route -end_incremental

# Route the changes in this session
detailed_route {*}$::all_args
if {![design_is_routed]} { error "ECO: the design has unrouted nets" }

eco_extract 5_2_route_eco_after
eco_report after
