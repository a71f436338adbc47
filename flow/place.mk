# Placement

export PLACE_DENSITY = 0.58
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_post.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/global_connect.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/global_connect.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/resize_pre.tcl
export HOLD_SLACK_MARGIN = 20

# Repair margins: slews and loads are repaired this many percent inside Liberty's limits,
# since extracted wires came out slower than the estimates that repair saw
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export MAX_FANOUT = 24

# Scan chains, stitched after global placement
export SCAN_CHAINS = 24
export SCAN_LOCKUP_CELL = DLLx1_ASAP7_75t_L
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L
