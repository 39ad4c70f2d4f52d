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

# DECAP
# Decap cells are placed before detailed routing, in every gap of four sites
# or more: the target of 10 nF is more than the rows hold. Capacitances in pF
# from the kit's typical models (scripts/decap_capacitance.sh).
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/decap.tcl
export DECAP_TARGET_PF = 10000
export DECAP_CELLS = sg13g2_decap_8 0.0355 sg13g2_decap_4 0.0179

# FILL CELLS
# Decap cells placed after routing, beside routed Metal1, break rule M1.b, so
# the fill step after routing closes the gaps that decap left with plain fill
# cells alone.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# FINISH
# Metal fill is drawn into the GDS by the project's own fill step, not by the
# flow's density fill.
export USE_FILL = 0
