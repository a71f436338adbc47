# Placement

# Density and hooks
export PLACE_DENSITY = 0.58
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_post.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/global_connect.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/global_connect.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/resize_pre.tcl

# Hold margin of placement repair (ps)
export HOLD_SLACK_MARGIN = 20

# Slew and load margins inside Liberty's limits (%), and the fanout limit
# Run H's routed design broke the slew limit on 25 pins at SS.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export MAX_FANOUT = 24

# Scan chains, stitched after global placement
export SCAN_CHAINS = 24
export SCAN_LOCKUP_CELL = DLLx1_ASAP7_75t_L
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L
