# Clock tree preparation

# Estimate clock wires on M5
# The platform's clock wire resistance is that of the thin layers, which overstates insertion delay.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the tree builder's macro tree
# They are hung on the register tree after it is built, so that the SRAMs are clocked with their flops.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} { error "Clock tree: [$inst getName] has no clock net" }
  lappend ::sram_clock_pins [list $pin [$net getName]]
  $pin disconnect
}
puts "Clock tree: [llength $::sram_clock_pins] SRAM clock pins taken off the clock net"

# Clock slew target for the tree and its repair, in ps at the slow corner
# The clock-pin limit is 60 ps at the typical corner, which the slow corner's slews exceed by about a quarter.
set_max_transition $::env(CTS_CLOCK_SLEW) -clock_path [all_clocks]

# Put each clock gate beside its registers, cloned where they are spread out
source [file join [file dirname [info script]] cts_gates.tcl]
