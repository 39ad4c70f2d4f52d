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
# SRAMs are moved ahead of the flops after the tree, and routing
# spreads the branches that the placement estimates balance, so the flops are
# held to a quarter of the 0.6 ns target. At 0.3 the routed flops of run K1
# (port registers aside) spread over 0.41 ns; at 0.15 those of run K2 spread
# over 0.28 ns, for 0.02 ns of setup slack at the tree.
export CLOCK_MAX_SKEW = 0.15
# SRAM clock pins lead the mean flop arrival by this much (ns), within the
# clock tree budget of the specification.
export SRAM_CLOCK_LEAD = 0.15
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
# The estimates give long nets the platform's fitted wire resistance, which
# makes long data nets late, so hold keeps a margin. On run N9 the SRAM inputs
# at the fast corner and the input pins at the slow corner came out up to
# 0.16 and 0.25 ns below the tree stage's estimate; at 0.1 ns run E3 missed
# hold at an SRAM input by 0.010 ns.
export HOLD_SLACK_MARGIN = 0.15
# Repair reads each corner's capacitance at sign-off's scale (WIRE VALUES in
# config.mk), so it keeps no setup, slew or capacitance margin for it. The
# 0.2 ns and 20% that it kept while it read nominal capacitance are dropped
# from run N5 on.
export SETUP_SLACK_MARGIN = 0
export SLEW_MARGIN = 0
export CAP_MARGIN = 0
