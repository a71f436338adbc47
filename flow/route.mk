# Routing

export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_connect.tcl
export GRT_HOLD_MARGIN = 5
export GRT_LAYER_ADJUSTMENTS = M2 0.55 M3 0.45 M4 0.35 M5 0.15 M6 0.15 M7 0.15

# Post-route ECO

# Setup and hold are repaired with these margins (ps) against the extracted wires
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN = 3
