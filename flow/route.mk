# ROUTING AND GDS
# The stages after the clock tree work in the layout flow's own area unless
# ROUTE_BUILD names a scratch copy. ROUTE_AFTER is the target that leaves the
# clock tree database there.
ROUTE_BUILD    ?= $(FLOW_BUILD)
ROUTE_AFTER    ?= cts
ROUTE_THREADS  ?= 4
ROUTE_RESULTS   = $(abspath $(ROUTE_BUILD))/results/ihp-sg13g2/speke_tsr/base
ROUTE_ORFS      = $(ORFS) WORK_HOME=$(abspath $(ROUTE_BUILD)) NUM_CORES=$(ROUTE_THREADS)

ROUTE_INPUTS = $(ROUTE_RESULTS)/4_cts.odb $(ROUTE_RESULTS)/4_cts.sdc flow/config.mk \
  flow/config_route.mk flow/route_global.tcl flow/route_antennas.tcl
FINISH_INPUTS = $(ROUTE_BUILD)/route.sha

.PHONY: route finish

route: $(ROUTE_AFTER)
	$(call run_if_changed,$(ROUTE_BUILD)/route.sha,$(ROUTE_INPUTS),\
	  $(ROUTE_ORFS) do-route)

finish: route
	$(call run_if_changed,$(ROUTE_BUILD)/finish.sha,$(FINISH_INPUTS),\
	  $(ROUTE_ORFS) do-finish)
