# Galena-IME flow settings

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# Design
export DESIGN_NAME = galena_ime
export DESIGN_NICKNAME = galena_ime
export PLATFORM = asap7
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc

# The flow drops SDC_FILE after synthesis, so later hooks and checks read this name
export FLOW_SDC = $(SDC_FILE)

# SRAM macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export GDS_ALLOW_EMPTY = fakeram.*

# Libraries and corners
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# The built-in Verilog reader rejects packed-array parameters, so slang reads the RTL.
export SYNTH_HDL_FRONTEND = slang

# Every module is kept, so that cell names follow the RTL hierarchy down to each lane
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The stock full-adder map and the generic ABC pass give slow adders at the slow corner, so both are off.
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =

# Floorplan, sized by floorplan.tcl from these
export START_UTILIZATION = 52
export DIE_ASPECT = 1.5
export CORE_MARGIN = 2.16
export MACRO_HALO = 2
export MACRO_PLACE_HALO = $(MACRO_HALO) $(MACRO_HALO)
export MACRO_ROWS_HALO_X = $(MACRO_HALO)
export MACRO_ROWS_HALO_Y = $(MACRO_HALO)
export M7_RESERVED_PERIOD = 3
export M7_RESERVED_INDEX = 2
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/footprint.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/reserved_tracks.tcl

# Pins and routing layers
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export SUPPLY_LAYERS = M8 M9

# Placement
export PLACE_DENSITY = 0.58
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_connect.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/global_connect.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/global_connect.tcl
export HOLD_SLACK_MARGIN = 10
