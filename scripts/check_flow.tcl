# Flow check after global placement

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PLACED_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
puts "Flow check: $::env(PLACED_DB) with $::env(FLOW_SDC)"

set passed 0
set failed 0
proc verdict {name faults detail} {
  if {[llength $faults]} {
    incr ::failed
    puts "FAIL $name: [llength $faults] faults, first: [join [lrange $faults 0 4] {; }]"
  } else {
    incr ::passed
    puts "PASS $name: $detail"
  }
}

# Constraints as written, every query answered
utl::teeStringBegin
read_sdc $::env(FLOW_SDC)
set said [utl::teeStringEnd]
set faults [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-\d+\].*$} $said]
verdict constraints_match $faults "flow SDC read with no warning"

# Every endpoint timed
utl::teeStringBegin
set clean [check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]
set said [utl::teeStringEnd]
set faults {}
if {!$clean} { set faults [lrange [split [string trim $said] \n] 0 4] }
verdict constrained $faults "no unconstrained endpoint, unclocked register, loop or clock fault"

# Supply pins on their nets
set faults {}
set counted 0
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    set type [[$pin getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    incr counted
    set net [$pin getNet]
    set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $want} { lappend faults "[$inst getName]/[[$pin getMTerm] getName]" }
  }
}
verdict supply_pins $faults "$counted supply pins on VDD and VSS"

# Each supply net is one piece from its pins to every fixed instance
# Cells are not legal before detailed placement, so only the SRAMs and taps are held to the rails here.
# M8 and M9 carry no resistance in the platform, so they get the extraction rules' values first.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set faults {}
foreach net {VDD VSS} {
  utl::teeStringBegin
  set code [catch {check_power_grid -net $net -floorplanning} message]
  set said [utl::teeStringEnd]
  if {$code} { lappend faults "$net: $message" }
  foreach line [regexp -all -inline -line {^\[(?:WARNING|ERROR) PSM-\d+\].*$} $said] { lappend faults $line }
}
verdict supply_grid $faults "VDD and VSS each in one piece from their M9 pins to the SRAMs and taps"

# Threshold mix, the SLVT share held to 32% of the cells
set slvt 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set share [expr {100.0 * $slvt / $cells}]
set faults {}
if {$share > 32.0} { lappend faults [format "SLVT %.1f%% of %d cells" $share $cells] }
verdict threshold_mix $faults [format "%d cells, SLVT %.1f%%" $cells $share]

puts "flow: $passed passed, $failed failed"
if {$failed} { exit 1 }
