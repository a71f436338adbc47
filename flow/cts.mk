# Clock tree

# Repair runs in the hook, after the constraints are read again with the tree built
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl

# Clock gate sizes and cloning limits (registers, um)
export CTS_GATE_SIZES = 6 ICGx2_ASAP7_75t_L 14 ICGx3_ASAP7_75t_L 32 ICGx4_ASAP7_75t_L
export CTS_GATE_MAX_SINKS = 24
export CTS_GATE_MAX_SPAN = 40

# Clock slew target at the slow corner (ps)
export CTS_CLOCK_SLEW = 75

# One tree from each clock port, with the gates as sinks
# No delay buffers balance the branches. The gate delay is made up at the leaves after the tree.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_insertion_delay -clk_nets {clk ring_clk}

# Hold margin of the repair after the tree (ps)
# Most hold checks here are scan links, whose slack at the fast corner is about 12 ps less the skew between the two
# flops. A larger margin puts a buffer on nearly every link.
export CTS_HOLD_MARGIN = 5

# Port register balance after the tree
export CTS_BALANCE_BUFFER = BUFx4_ASAP7_75t_L
export CTS_BALANCE_FIRST_DELAY = 25
export CTS_BALANCE_TOLERANCE = 12
export CTS_BALANCE_ROUNDS = 6

# Port register gate sizing, and its target spread (ps)
export CTS_BALANCE_GATE_SIZES = ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
export CTS_BALANCE_WINDOW = 16

# SRAM clock pin buffer
export CTS_SRAM_CLOCK_BUFFER = BUFx4_ASAP7_75t_L
