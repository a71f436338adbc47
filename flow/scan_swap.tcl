# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
  error "Scan swap: no net on port scan_en"
}
set scan_enable [$enable_port getNet]

# Keep every reset synchronizer off the chains
# A synchronizer is the hierarchy that holds a flop with an asynchronous reset.
set synchronizers {}
foreach inst [$block getInsts] {
  if {[string match DFFASRHQN* [[$inst getMaster] getName]]} {
    lappend synchronizers [string range [$inst getName] 0 [string last / [$inst getName]]]
  }
}
set synchronizers [lsort -unique $synchronizers]
puts "Scan swap: reset synchronizers left out: $synchronizers"

# Collect the plain flops
set flops {}
set kept 0
foreach inst [$block getInsts] {
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> edge drive vt]} continue
  set prefix [string range [$inst getName] 0 [string last / [$inst getName]]]
  if {$prefix ne "" && $prefix in $synchronizers} {
    incr kept
    continue
  }
  lappend flops [list $inst [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]]
}

# Replace each flop by its scan twin in place
# SI takes the flop's D net until stitching, which keeps the function and needs no tie cells.
foreach entry $flops {
  lassign $entry flop master
  set name [$flop getName]
  set nets [dict create]
  foreach term {D CLK QN} {
    dict set nets $term [[$flop findITerm $term] getNet]
  }
  set location [$flop getLocation]
  set orientation [$flop getOrient]
  set status [$flop getPlacementStatus]
  set parent [$flop getModule]
  odb::dbInst_destroy $flop

  set scan [odb::dbInst_create $block $master $name]
  if {$parent ne "NULL" && $parent ne [$block getTopModule]} { $parent addInst $scan }
  foreach term {D CLK QN} {
    set net [dict get $nets $term]
    if {$net ne "NULL"} { [$scan findITerm $term] connect $net }
  }
  if {[dict get $nets D] ne "NULL"} { [$scan findITerm SI] connect [dict get $nets D] }
  [$scan findITerm SE] connect $scan_enable
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan setOrient $orientation
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
  }
}
puts "Scan swap: [llength $flops] flops replaced, $kept synchronizer flops kept"
