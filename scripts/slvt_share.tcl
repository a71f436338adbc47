# SLVT share of the placed cells

proc fail {message} {
  puts "FAIL slvt-share: $message"
  exit 1
}

if {![info exists ::env(SLVT_DB)]} {
  fail "SLVT_DB is not set"
}
if {![file exists $::env(SLVT_DB)]} {
  fail "no database at $::env(SLVT_DB)"
}
read_db $::env(SLVT_DB)
set block [ord::get_db_block]
puts "slvt-share: [file tail $::env(SLVT_DB)]"

# Count placed standard cells by threshold
# Fill, decap and tap cells carry no logic, so they are left out of the count.
set counts [dict create LVT 0 SLVT 0 RVT 0 other 0]
set lvt_cells {}
set left_out 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {![string match CORE* $type]} {
    continue
  }
  if {$type in {CORE_SPACER CORE_WELLTAP} || [string match DECAP* [$master getName]]} {
    incr left_out
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  switch -regexp -- [$master getName] {
    {_ASAP7_75t_SL$} {
      dict incr counts SLVT
    }
    {_ASAP7_75t_L$} {
      dict incr counts LVT
      lappend lvt_cells $inst
    }
    {_ASAP7_75t_R$} {
      dict incr counts RVT
    }
    default {
      dict incr counts other
    }
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set slvt [dict get $counts SLVT]

# Swap LVT cells to their SLVT twins in a copy, for the fault target
if {[info exists ::env(SLVT_FAULT_DB)]} {
  set target $::env(SLVT_FAULT_PCT)
  set swapped 0
  foreach inst $lvt_cells {
    if {100.0 * $slvt > $target * $total} {
      break
    }
    set twin [[ord::get_db] findMaster [regsub {_L$} [[$inst getMaster] getName] _SL]]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
      incr slvt
      incr swapped
    }
  }
  write_db $::env(SLVT_FAULT_DB)
  puts "slvt-share: $swapped LVT cells swapped to SLVT in $::env(SLVT_FAULT_DB)"
  exit 0
}

puts "slvt-share: [dict get $counts LVT] LVT, $slvt SLVT, [dict get $counts RVT] RVT and [dict get $counts other] other cells"
puts "slvt-share: $left_out fill, decap and tap cells left out"
if {$unplaced > 0} {
  fail "$unplaced standard cells are not placed"
}
if {$total == 0} {
  fail "no placed standard cell found"
}

# Judge the share against 32% of the cells
set limit 32
set line [format "%d of %d cells are SLVT (%.2f%%, limit %d%%)" $slvt $total [expr {100.0 * $slvt / $total}] $limit]
if {100 * $slvt > $limit * $total} {
  fail $line
}
puts "PASS slvt-share: $line"
