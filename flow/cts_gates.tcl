# Clock gates beside their register groups

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::gate_max_sinks $::env(CTS_GATE_MAX_SINKS)
set ::gate_max_span [expr {$::env(CTS_GATE_MAX_SPAN) * $dbu}]

proc gate_span {sinks} {
  set xs [lmap s $sinks { lindex $s 1 }]
  set ys [lmap s $sinks { lindex $s 2 }]
  list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
       [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Split a list of {iterm x y name} by halves along the longer side
proc gate_split {sinks} {
  global gate_max_sinks gate_max_span
  lassign [gate_span $sinks] dx dy
  if {[llength $sinks] <= $gate_max_sinks && $dx + $dy <= $gate_max_span} { return [list $sinks] }
  set axis [expr {$dx >= $dy ? 1 : 2}]
  set sorted [lsort -integer -index $axis [lsort -index 3 $sinks]]
  set half [expr {[llength $sorted] / 2}]
  concat [gate_split [lrange $sorted 0 [expr {$half - 1}]]] [gate_split [lrange $sorted $half end]]
}

# The gate's master by the number of registers it drives
proc gate_master {count} {
  foreach {limit name} $::env(CTS_GATE_SIZES) {
    if {$count <= $limit} { return $name }
  }
  error "Clock gates: no gate size for $count registers"
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}
set gates [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $gates]
if {[llength $gates] == 0} { error "Clock gates: no clock gate found" }

set clones 0
set groups_total 0
foreach gate $gates {
  set gclk [$gate findITerm GCLK]
  set out [$gclk getNet]
  if {$out eq "NULL"} { error "Clock gates: [$gate getName] drives nothing" }
  set sinks {}
  foreach iterm [$out getITerms] {
    if {$iterm eq $gclk} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend sinks [list $iterm $x $y [$iterm getName]]
  }
  if {[llength [$out getBTerms]] > 0 || [llength $sinks] == 0} {
    error "Clock gates: [$gate getName] drives a port or no register"
  }
  set groups [gate_split $sinks]
  incr groups_total [llength $groups]
  set index 0
  foreach group $groups {
    set xs [lmap s $group { lindex $s 1 }]
    set ys [lmap s $group { lindex $s 2 }]
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    set master [[ord::get_db] findMaster [gate_master [llength $group]]]
    if {$index == 0} {
      set cell $gate
      $cell swapMaster $master
    } else {
      set cell [odb::dbInst_create $block $master "[$gate getName]_clone$index"]
      foreach pin {CLK ENA SE} {
        [$cell findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$out getName]_clone$index"]
      $net setSigType CLOCK
      [$cell findITerm GCLK] connect $net
      foreach s $group {
        set iterm [lindex $s 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr clones
    }
    $cell setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $cell setPlacementStatus PLACED
    lassign [gate_span $group] dx dy
    puts [format "Clock gates: %-52s group %2d: %3d registers, %5.1f x %5.1f um, %s" \
      [$gate getName] $index [llength $group] [expr {$dx / double($dbu)}] [expr {$dy / double($dbu)}] [$master getName]]
    incr index
  }
}
puts "Clock gates: [llength $gates] gates in the netlist, $groups_total register groups, $clones clones added"
