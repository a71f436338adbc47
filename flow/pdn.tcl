# Power grid

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, whose M9 straps are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER

# Cell rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 bridges centred on M7 tracks that the block owns
# The straps are 0.12 um, the narrowest M5 width through which pdngen can stack a via to M8.
# Their pitch is a whole number of three-track groups, so every stacked via lands on M7 one track wide and beside, never on, a reserved track.
set m7_pitch 0.064
set m5_pitch [expr {90 * $m7_pitch}]
set first_track [expr {3 * int(ceil(($core_left + 0.5 - 0.016) / (3 * $m7_pitch)))}]
set m5_offset [expr {0.016 + $m7_pitch * $first_track - $core_left}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing [expr {$m5_pitch / 2 - 0.12}] -pitch $m5_pitch -offset $m5_offset

# M8 and M9 mesh
add_pdn_stripe -grid core -layer M8 -width 0.48 -spacing 1.68 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 4.0

# Connections
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -max_columns 1 -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM M4 pins joined by the M5 bridges above them
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend srams [[$inst getMaster] getName] }
}
set halo $::env(MACRO_HALO)
define_pdn_grid -macro -name sram -cells [lsort -unique $srams] -voltage_domains CORE \
  -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid sram -layers {M4 M5}
