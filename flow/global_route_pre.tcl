# Global routing layer adjustments
# The lower layers are derated more than the upper ones so that long nets, the SRAM buses and the
# preload bus among them, are assigned to M5 to M7 and the crowded pin-access layers keep room for
# the detailed router. M7's reserved tracks are already blocked by the floorplan.
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
source [file join [file dirname [info script]] design_rules.tcl]

# Repair hold after global routing with its own margin
set ::env(HOLD_SLACK_MARGIN) $::env(GRT_HOLD_MARGIN)
