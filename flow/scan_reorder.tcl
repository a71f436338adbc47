# Scan chain order along the clock tree

# Restitch the chains leaf by leaf once the tree is built
# Chains stitched by location change clock branch at nearly every hop (12,100 hold buffers in run H).
# Take the flops of one leaf net in a row, since they have almost no skew between them.
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

# Find the clock port behind a clock net, through tree buffers and clock gates
proc reorder_clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { error "Scan reorder: clock net [$net getName] has no driver" }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      error "Scan reorder: clock net [$net getName] is driven by [$cell getName] ($master)"
    }
  }
  error "Scan reorder: clock net [$net getName] is too deep"
}

# Order points along bands that run east and west in turn
proc reorder_serpentine {points bands} {
  if {[llength $points] <= 1} { return $points }
  set ys [lsort -integer [lmap point $points { lindex $point 2 }]]
  set bottom [lindex $ys 0]
  set height [expr {max(1, [lindex $ys end] - $bottom + 1)}]
  set rows [dict create]
  foreach point $points {
    dict lappend rows [expr {min($bands - 1, ($bands * ([lindex $point 2] - $bottom)) / $height)}] $point
  }
  set order {}
  foreach row [lsort -integer [dict keys $rows]] {
    set sorted [lsort -integer -index 1 [dict get $rows $row]]
    if {$row % 2} { set sorted [lreverse $sorted] }
    lappend order {*}$sorted
  }
  return $order
}

# Group the scan flops by leaf net within each clock domain
set groups [dict create]
set domain_of [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set leaf [[$inst findITerm CLK] getNet]
  set leaf_name [$leaf getName]
  if {![dict exists $domain_of $leaf_name]} { dict set domain_of $leaf_name [reorder_clock_root $leaf] }
  lassign [$inst getLocation] x y
  dict lappend groups $leaf_name [list $inst $x $y]
  incr total
}

# Order the groups by their centres, and the flops of each group by place
set order {}
foreach clock {ring_clk clk} {
  set centres {}
  dict for {leaf members} $groups {
    if {[dict get $domain_of $leaf] ne $clock} continue
    set x [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 2 }]] / [llength $members]}]
    lappend centres [list $leaf $x $y]
  }
  if {[llength $centres] == 0} { error "Scan reorder: no scan flop on $clock" }
  set bands [expr {max(1, round(sqrt([llength $centres] / 6.0)))}]
  set sorted {}
  foreach centre [reorder_serpentine $centres $bands] {
    set members [dict get $groups [lindex $centre 0]]
    lappend sorted {*}[lmap member [reorder_serpentine $members 2] { lindex $member 0 }]
  }
  if {$clock eq "clk"} { set sorted [lreverse $sorted] }
  puts "Scan reorder: [llength $sorted] flops on $clock in [llength $centres] leaf groups"
  lappend order {*}$sorted
}

# Cut the order into chains whose lengths differ by one at most
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
  set flops [lrange $order $start [expr {$start + $length - 1}]]
  if {[string match *_sync/stage1* [[lindex $flops end] getName]]} {
    set flops [lreplace $flops end-1 end [lindex $flops end] [lindex $flops end-1]]
  }
  lappend chains $flops
  incr start $length
}

# Take the old chain links off, with the buffers that repair put on them
set dangling {}
foreach flop $order {
  set si [$flop findITerm SI]
  set net [$si getNet]
  $si disconnect
  if {$net ne "NULL"} { lappend dangling [$net getName] }
}
set lockup NULL
foreach inst [$block getInsts] {
  if {[string match DLL* [[$inst getMaster] getName]] && [string match scan_lockup_* [$inst getName]]} { set lockup $inst }
}
if {$lockup eq "NULL"} { error "Scan reorder: no lockup latch" }
foreach pin {D CLK Q} {
  set net [[$lockup findITerm $pin] getNet]
  [$lockup findITerm $pin] disconnect
  if {$pin ne "CLK" && $net ne "NULL"} { lappend dangling [$net getName] }
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set output [[$block findInst "scan_out_${chain}_buffer"] findITerm A]
  set net [$output getNet]
  $output disconnect
  if {$net ne "NULL"} { lappend dangling [$net getName] }
}
set removed 0
# Nets are handled by name, because one net can be listed twice and a handle to a destroyed net must not be used
while {[llength $dangling] > 0} {
  set net [$block findNet [lindex $dangling 0]]
  set dangling [lrange $dangling 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
  set loads 0
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
  }
  if {$loads > 0} continue
  if {$driver eq "NULL"} { odb::dbNet_destroy $net; continue }
  set cell [$driver getInst]
  if {![string match BUF* [[$cell getMaster] getName]] || [string match scan_in_*_buffer [$cell getName]]} continue
  set input [[$cell findITerm A] getNet]
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $net
  incr removed
  if {$input ne "NULL"} { lappend dangling [$input getName] }
}
puts "Scan reorder: $removed buffers on the old chain links removed"

# Stitch each chain again, from its input port buffer to its output port buffer
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [lindex $chains $chain]
  set input_buffer [$block findInst "scan_in_${chain}_buffer"]
  set output_buffer [$block findInst "scan_out_${chain}_buffer"]
  if {$input_buffer eq "NULL" || $output_buffer eq "NULL"} { error "Scan reorder: chain $chain has no port buffers" }
  set source [[$input_buffer findITerm Y] getNet]
  set previous NULL
  foreach flop $flops {
    if {$previous ne "NULL"} {
      set source [[$previous findITerm QN] getNet]
      set previous_clock [dict get $domain_of [[[$previous findITerm CLK] getNet] getName]]
      set clock [dict get $domain_of [[[$flop findITerm CLK] getNet] getName]]
      if {$previous_clock ne $clock} {
        [$lockup findITerm D] connect $source
        [$lockup findITerm CLK] connect [[$previous findITerm CLK] getNet]
        set latched [odb::dbNet_create $block "[$lockup getName]_q_$chain"]
        [$lockup findITerm Q] connect $latched
        $lockup setLocation {*}[$previous getLocation]
        set source $latched
        incr lockups
        puts "Scan reorder: chain $chain passes from $previous_clock to $clock after [$previous getName]"
      }
    }
    [$flop findITerm SI] connect $source
    set previous $flop
  }
  [$output_buffer findITerm A] connect [[$previous findITerm QN] getNet]
}
if {$lockups != 1} { error "Scan reorder: $lockups chains pass between the clocks, one expected" }
puts "Scan reorder: $total flops in $chain_count chains of [llength [lindex $chains end]] to [llength [lindex $chains 0]]"
