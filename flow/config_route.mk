# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_global.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_antennas.tcl
export ROUTE_FUNC_SDC = $(SDC_FILE)
export ROUTE_SHIFT_SDC = $(PROJECT_ROOT)/constraints/shift.sdc

# The flow's own antenna repair after global routing keeps no margin, so it is
# left to the hook, which repairs with a 30% margin below the allowed ratios.
export SKIP_ANTENNA_REPAIR = 1

# DETAILED ROUTE
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# FILL CELLS
# Decap cells next to routed Metal1 break rule M1.b, so rows are filled with
# plain fill cells alone.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# FINISH
# Metal fill is drawn into the GDS by the project's own fill step, not by the
# flow's density fill.
export USE_FILL = 0
