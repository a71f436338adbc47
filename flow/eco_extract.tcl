# Parasitics of the base

# Extract in a session of its own
# Extraction reorders the routed wires in memory, and a detailed route in the same session then reads every
# untouched net as violating (862,313 violations at 30% of the first pass of the routed base).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_base.odb 5_eco_base.sdc
set_thread_count $::env(NUM_CORES)

# Rename every net that has an instance's name, as the final report does, and keep the base so renamed
# The SPEF reader takes such a net's nodes for pins of the instance and leaves the net without parasitics: on run
# R's base the balance buffers' clock nets were timed without their wires, 6.5 ps early at the port registers.
source [file join [file dirname [info script]] final_report_pre.tcl]
write_db $::env(RESULTS_DIR)/5_eco_base.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_eco_before.spef
file delete $::env(DESIGN_NAME).totCap
