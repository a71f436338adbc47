# Floorplan

# Die outline, fixed at RTL freeze
export DIE_WIDTH = 246.24
export DIE_HEIGHT = 164.16
export CORE_MARGIN = 2.16

# SRAM halo
export MACRO_HALO = 2
export MACRO_PLACE_HALO = $(MACRO_HALO) $(MACRO_HALO)
export MACRO_ROWS_HALO_X = $(MACRO_HALO)
export MACRO_ROWS_HALO_Y = $(MACRO_HALO)

# Reserved M7 tracks, one in three
export M7_RESERVED_PERIOD = 3
export M7_RESERVED_INDEX = 2

# Hooks
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/footprint.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/reserved_tracks.tcl
