# METAL-ONLY CHANGE
# The routed DEF of the rebuilt release 1.1 layout must equal the release's
# own before the change stage may start from it. The stage reconnects the
# spare cells of the patch list and routes the touched nets, and the result
# goes through the flow's final report and GDS merge as the layout variant
# eco. Seal ring and fill are added as for the release.
BASE_DEF_SHA  := eco/release-1.1-def.sha256
ECO_BUILD      = $(ROUTE_BUILD)/eco
ECO_RESULTS    = $(abspath $(ROUTE_BUILD))/results/ihp-sg13g2/speke_tsr/eco
ECO_LOGS       = $(abspath $(ROUTE_BUILD))/logs/ihp-sg13g2/speke_tsr/eco
ECO_REPORTS    = $(abspath $(ROUTE_BUILD))/reports/ihp-sg13g2/speke_tsr/eco
ECO_THREADS   ?= 4
ECO_ORFS       = $(ROUTE_ORFS) FLOW_VARIANT=eco
ECO_GDS        = $(ECO_BUILD)/speke_tsr.gds
ECO_PATCH     := eco/patch.csv
ECO_INPUTS     = $(ROUTE_BUILD)/base.sha eco/eco.tcl $(ECO_PATCH)
ECO_GDS_INPUTS = $(ECO_BUILD)/eco.sha flow/finish_fill.py

FINAL_DEF      = $(ECO_RESULTS)/6_final.def
FINAL_DB       = $(ECO_RESULTS)/6_final.odb
FINAL_GDS      = $(ECO_GDS)
SCAN_ODB      ?= $(FINAL_DB)

.PHONY: base-check eco eco-gds

base-check: gds
	@want=$$(cut -d' ' -f1 $(BASE_DEF_SHA)); got=$$(sha256sum $(ROUTE_RESULTS)/6_final.def | cut -d' ' -f1); \
	if [ "$$want" != "$$got" ]; then \
	  echo "FAIL base: the rebuilt release 1.1 DEF has sha256 $$got, the release's is $$want"; \
	  rm -f $(ROUTE_BUILD)/base.sha; exit 1; fi; \
	echo "ok base: the rebuilt release 1.1 DEF equals the release's ($$got)"; \
	echo $$got > $(ROUTE_BUILD)/base.sha

eco: base-check
	$(call run_if_changed,$(ECO_BUILD)/eco.sha,$(ECO_INPUTS),\
	  rm -rf $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS) && mkdir -p $(ECO_BUILD) $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS) && \
	  ECO_START=$(ROUTE_RESULTS)/6_final.odb ECO_PATCH=$(ECO_PATCH) ECO_RESULT=$(ECO_RESULTS)/6_1_fill.odb \
	    ECO_REPORTS=$(ECO_REPORTS) ECO_THREADS=$(ECO_THREADS) \
	    $(OPENROAD_EXE) -exit eco/eco.tcl > $(ECO_LOGS)/6_0_eco.log 2>&1 && \
	  grep -E '^(eco|FAIL)' $(ECO_LOGS)/6_0_eco.log && \
	  cp $(ROUTE_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc && \
	  $(ECO_ORFS) do-6_report do-gds || { grep -E '^FAIL' $(ECO_LOGS)/6_0_eco.log; false; })

eco-gds: eco
	$(call run_if_changed,$(ECO_BUILD)/gds.sha,$(ECO_GDS_INPUTS),\
	  die=$$(awk '/^UNITS DISTANCE/ { unit = $$4 } /^DIEAREA/ { print $$7 / unit " " $$8 / unit; exit }' \
	    $(ECO_RESULTS)/6_final.def) && \
	  $(SEALRING) -rd width=$${die% *} -rd height=$${die#* } -rd input=$(ECO_RESULTS)/6_final.gds \
	    -rd output=$(ECO_BUILD)/sealed.gds > $(ECO_LOGS)/7_1_sealring.log 2>&1 && \
	  $(FILL_PYTHON) flow/finish_fill.py --input $(ECO_BUILD)/sealed.gds --output $(ECO_GDS) \
	    --threads $(ROUTE_THREADS) > $(ECO_LOGS)/7_2_fill.log 2>&1)
