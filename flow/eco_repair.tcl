# Post-route repair round

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_repair_base.odb 5_repair_base.sdc
set_propagated_clock [all_clocks]
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

# Parasitics at every corner
proc eco_read_spef {name} {
  foreach corner [sta::scenes] {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

proc eco_report {label} {
  puts "Repair $label:"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators -format end
  foreach corner [sta::scenes] {
    puts "Repair $label at $corner:"
    report_checks -path_delay max -scenes $corner -group_path_count 1 -format end
    report_checks -path_delay min -scenes $corner -group_path_count 1 -format end
  }
}

# Every signal net's pins, with each instance's master and place
proc eco_snapshot {} {
  set state [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]@[[$inst getMaster] getName]@[$inst getOrient]"
    }
    foreach bterm [$net getBTerms] { lappend pins "port [$bterm getName]" }
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}

proc eco_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] "[[$inst getMaster] getName]@[join [$inst getLocation] ,],[$inst getOrient]"
  }
  return $cells
}

eco_read_spef 5_repair_before
eco_report before

# Open the round
remove_fillers
set nets_before [eco_snapshot]
set cells_before [eco_cells]
global_route -start_incremental

# Legalize the cells that are not locked, with every other cell locked
proc eco_legalize {cells_before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} continue
    if {[dict get $cells_before $name] ne "[[$inst getMaster] getName]@[join [$inst getLocation] ,],[$inst getOrient]"} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  puts "Repair: [llength $locked] cells locked"
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
}

# Resize the clock drivers that flow/eco_clock_slew.tcl lists for the clock-pin slew at the typical corner, and those
# that flow/eco_port_skew.tcl lists for the port-register skew at the slow corner
set resized_clock 0
foreach resize_file [list $::env(RESULTS_DIR)/5_clock_resize.txt $::env(RESULTS_DIR)/5_port_resize.txt] {
  if {![file exists $resize_file]} { error "Repair: no clock driver list at $resize_file" }
  set resize_stream [open $resize_file]
  foreach line [split [read $resize_stream] "\n"] {
    if {[string trim $line] eq ""} continue
    lassign $line inst_name master_name
    set inst [get_cells $inst_name]
    set cells [get_lib_cells */$master_name]
    if {$inst eq "" || [llength $cells] == 0} { error "Repair: cannot size $inst_name to $master_name" }
    replace_cell $inst [lindex $cells 0]
    puts "Repair: clock driver $inst_name to $master_name"
    incr resized_clock
  }
  close $resize_stream
}
puts "Repair: $resized_clock clock drivers resized"

# Repair design rules, setup and hold at both corners
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# Legalize the repair's new and resized cells
eco_legalize $cells_before
global_connect

# Figures of the edit
set cells_after [eco_cells]
set added 0
set removed 0
set resized 0
set moved 0
dict for {name value} $cells_after {
  if {![dict exists $cells_before $name]} { incr added; continue }
  lassign [split [dict get $cells_before $name] @] master_before place_before
  lassign [split $value @] master_after place_after
  if {$master_before ne $master_after} { incr resized }
  if {$place_before ne $place_after} { incr moved }
}
dict for {name value} $cells_before {
  if {![dict exists $cells_after $name]} { incr removed }
}
puts "Repair cells: $added added, $removed removed, $resized resized, $moved moved"

# Take up the wires of every net whose pins changed or moved
set nets_after [eco_snapshot]
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [dict get $nets_after $name]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr touched
}
# Nets that the sign-off's design rule check of the routed base marked, routed again too
set rerouted 0
foreach name $::env(ECO_REROUTE_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "Repair: no net $name to route again" }
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] ne [dict get $nets_after $name]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr touched
  incr rerouted
}
# Nets near the spots that the sign-off's design rule check marked (listed by flow/eco_spots.py), routed again
# around a routing blockage at each spot, so that the router cannot draw the same shapes there
set spot_nets 0
if {[info exists ::env(ECO_SPOT_NETS)] && $::env(ECO_SPOT_NETS) ne ""} {
  set file [open $::env(ECO_SPOT_NETS)]
  set names [split [string trim [read $file]] "\n"]
  close $file
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "Repair: no net $name near a spot" }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr touched; incr spot_nets }
  }
}
puts "Repair nets: $touched to route again, $rerouted of them for the design rule check, $spot_nets near the spots"
global_route -end_incremental

set blockages {}
if {[info exists ::env(ECO_SPOT_BLOCKAGES)]} {
  set dbu [$block getDbUnitsPerMicron]
  foreach spot $::env(ECO_SPOT_BLOCKAGES) {
    lassign [split $spot :] layer_name x y half
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {$layer eq "NULL"} { error "Repair: no layer $layer_name for a blockage" }
    set box [list [expr {round(($x - $half) * $dbu)}] [expr {round(($y - $half) * $dbu)}] \
      [expr {round(($x + $half) * $dbu)}] [expr {round(($y + $half) * $dbu)}]]
    lappend blockages [odb::dbObstruction_create $block $layer {*}$box]
    puts "Repair: routing blockage on $layer_name at $box"
  }
}

# Route the changed nets, then repair antennas on them
detailed_route -output_drc $::env(REPORTS_DIR)/5_repair_drc.rpt -verbose 1
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_repair_drc.rpt -verbose 1
}
foreach blockage $blockages { odb::dbObstruction_destroy $blockage }
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {![design_is_routed]} { error "Repair: the design has unrouted nets" }

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# Extract the new wires for the report, after the database is written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_repair_after.spef
file delete $::env(DESIGN_NAME).totCap
eco_read_spef 5_repair_after
eco_report after
