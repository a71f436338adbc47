# Routing

export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_connect.tcl

# Layer adjustments, pin-access layers derated most
export GRT_LAYER_ADJUSTMENTS = M2 0.55 M3 0.45 M4 0.35 M5 0.15 M6 0.15 M7 0.15

# Repair margins after global routing (ps)
export GRT_SETUP_MARGIN = 10
export GRT_HOLD_MARGIN = 5

# Extra hold margin at the SRAM clock pins and the input port registers (ps)
# The pins get uncertainties of their own, so the clocks' values are repeated here. The hook fails if they differ
# from those of the constraints.
export GRT_CLOCK_SETUP_UNCERTAINTY = 28
export GRT_CLOCK_HOLD_UNCERTAINTY = 8
export GRT_PIN_HOLD_MARGIN = 15
