# Post-route ECO
# Repairs slew, load, fanout, setup and hold on the routed database against extracted wires at both corners,
# routes the changed nets incrementally and reports again from a new extraction. The constraints are the flow's,
# in which scan_en and test_mode are free, so paths of both modes are repaired together.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] design_rules.tcl]
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set block [ord::get_db_block]
set work $::env(RESULTS_DIR)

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

eco_extract 5_4_eco_before
eco_report before

set before [eco_snapshot]
remove_fillers
global_route -start_incremental

set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# Legalize the new and resized cells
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

# Keep guides on the touched nets only
# Incremental global routing writes guides for every net, and the detailed router then routes every net again
# over its own wires (over a million violations in the first attempt).
set kept 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} {
    $net clearGuides
  } else {
    incr kept
  }
}
puts "ECO: guides kept on $kept nets"

set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {![design_is_routed]} { error "ECO: the design has unrouted nets" }

eco_extract 5_4_eco_after
eco_report after

orfs_write_db $work/5_route.odb
orfs_write_sdc $work/5_route.sdc
orfs_write_db $work/5_4_eco.odb
