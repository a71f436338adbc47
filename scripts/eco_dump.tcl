# Netlist dump for the ECO patch

foreach name {ECO_DUMP_DB ECO_DUMP_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL eco-dump: $name is not set"
    exit 1
  }
}
if {![file exists $::env(ECO_DUMP_DB)]} {
  puts "FAIL eco-dump: no database at $::env(ECO_DUMP_DB)"
  exit 1
}
read_db $::env(ECO_DUMP_DB)
set block [ord::get_db_block]

# Write one line a record, tab separated
set out [open $::env(ECO_DUMP_OUT).part w]
set masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set masters [$master getName] $master
  lassign [$inst getLocation] x y
  puts $out [join [list inst [$inst getName] [$master getName] $x $y [$inst getPlacementStatus] [$inst isDoNotTouch]] \t]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    puts $out [join [list pin [$inst getName] [[$iterm getMTerm] getName] [$net getName]] \t]
  }
}
foreach net [$block getNets] {
  puts $out [join [list net [$net getName] [$net getSigType] [$net isSpecial] [$net isDoNotTouch]] \t]
  foreach bterm [$net getBTerms] {
    puts $out [join [list port [$bterm getName] [$bterm getIoType] [$net getName]] \t]
  }
}
# Module instances, by hierarchical name and master module
foreach modinst [$block getModInsts] {
  puts $out [join [list modinst [$modinst getHierarchicalName] [[$modinst getMaster] getName]] \t]
}
dict for {name master} $masters {
  puts $out [join [list master $name [$master getType] [$master isSequential] [$master getWidth] [$master getHeight]] \t]
  foreach mterm [$master getMTerms] {
    puts $out [join [list mterm $name [$mterm getName] [$mterm getIoType] [$mterm getSigType]] \t]
  }
}
close $out
file rename -force $::env(ECO_DUMP_OUT).part $::env(ECO_DUMP_OUT)
puts "eco-dump: [llength [$block getInsts]] cells and [llength [$block getNets]] nets of $::env(ECO_DUMP_DB) written to $::env(ECO_DUMP_OUT)"
