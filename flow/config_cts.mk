# CLOCK TREE
# Output port cells go to their pads before the tree, and the SRAM clock pins
# move ahead of the flops after it.
export PRE_CTS_TCL = $(FLOW_DIR)/cts_sinks.tcl
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters stay
# at eight sinks. Wire delay on the trunk is small beside the buffers' own, so
# the trunk from the south pad is buffered every 400 um. At 250 um the tree was
# deeper and took 3.55 ns of insertion against 2.3 ns here.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 400
# The tree builder trades skew for setup slack unless a limit is given. The
# SRAMs are moved ahead of the flops after the tree, so the flops keep half of
# the 0.6 ns target.
export CLOCK_MAX_SKEW = 0.3
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -distance_between_buffers $(CTS_BUF_DISTANCE) \
  -max_skew $(CLOCK_MAX_SKEW)

# REPAIR AFTER THE TREE
# The port budgets follow the tree, so the constraints are read again once it
# stands, and setup and hold are repaired in the hook in both modes at both
# corners.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export CLOCK_TREE_SDC = $(SDC_FILE)
export CLOCK_TREE_SHIFT_SDC = $(PROJECT_ROOT)/constraints/shift.sdc
# Hold into the SRAMs needs the extra margin.
export HOLD_SLACK_MARGIN = 0.1
