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

# CHANGED MASKS
# Release 1.2 may differ from release 1.1 on Metal1 to Metal5 and Via1 to
# Via4 only. The check compares the two GDS files layer by layer, and its
# table lists every layer with its class and whether it changed. The test
# damages a copy of the base and must see Activ and TopMetal2 fail and
# Metal3 listed as changed, and no other layer reported.
MASK_THREADS ?= 4
MASK_CHECK    = $(FILL_PYTHON) scripts/check_masks.py --threads $(MASK_THREADS)
MASK_TABLE    = $(ECO_BUILD)/masks.csv
MASK_BAD     := tests/cases/masks_bad
MASK_BAD_DIR  = $(ROUTE_BUILD)/masks_bad
SIGNOFF_CHECKS += check-masks check-masks-test

.PHONY: check-masks check-masks-test

check-masks: eco-gds
	@$(MASK_CHECK) --report $(MASK_TABLE) $(BASE_GDS) $(ECO_GDS) > $(ECO_BUILD)/check_masks.log 2>&1; \
	  status=$$?; grep -E '^(ok|FAIL|changed) ' $(ECO_BUILD)/check_masks.log || { echo "FAIL masks: no result"; status=1; }; \
	  if [ $$status -eq 0 ] && ! grep -q '^ok   masks:' $(ECO_BUILD)/check_masks.log; then \
	    echo "FAIL masks: no verdict"; status=1; fi; \
	  exit $$status

check-masks-test: gds
	@mkdir -p $(MASK_BAD_DIR)
	@$(FILL_PYTHON) $(MASK_BAD)/damage.py $(BASE_GDS) $(MASK_BAD_DIR)/speke_tsr.gds > $(MASK_BAD_DIR)/damage.log 2>&1 \
	  || { tail -n 5 $(MASK_BAD_DIR)/damage.log; exit 1; }
	@$(MASK_CHECK) --report $(MASK_BAD_DIR)/masks.csv $(BASE_GDS) $(MASK_BAD_DIR)/speke_tsr.gds \
	  > $(MASK_BAD_DIR)/check.log 2>&1; status=$$?; \
	  grep -E '^(FAIL|changed) ' $(MASK_BAD_DIR)/check.log; \
	  if [ $$status -eq 0 ]; then echo "check-masks passed a damaged layout"; exit 1; fi; \
	  missing=0; while read -r line; do \
	    grep -qF -- "$$line" $(MASK_BAD_DIR)/check.log || { echo "not reported: $$line"; missing=1; }; \
	    case "$$line" in changed*) layer=$$(echo "$$line" | cut -d' ' -f2); \
	      if grep -q "^FAIL masks: $$layer " $(MASK_BAD_DIR)/check.log; then echo "failed: $$layer"; missing=1; fi;; esac; \
	  done < $(MASK_BAD)/expected; \
	  expected=$$(wc -l < $(MASK_BAD)/expected); \
	  reported=$$(grep -cE '^(changed|FAIL masks:) [^ ]+ [0-9]+/[0-9]+ ' $(MASK_BAD_DIR)/check.log); \
	  tabled=$$(cat $(MASK_BAD_DIR)/masks.csv 2>/dev/null | grep -c ',yes$$'); \
	  if [ $$reported -ne $$expected ] || [ $$tabled -ne $$expected ]; then \
	    echo "$$reported layers reported and $$tabled changed in the table, $$expected expected"; missing=1; fi; \
	  if [ $$missing -ne 0 ]; then exit 1; fi; echo "check-masks failed the damaged layout as expected"

# CI
# The landing checks rebuild release 1.1 to its routed DEF, hold it to the
# release's checksum, run the change and judge its masks, spares and frozen
# layers.
.PHONY: ci-eco
ci-eco: check-masks check-masks-test spare-check spare-check-test
	signoff run $(SIGNOFF_CFG) --only frozen --out $(BUILD)/signoff-frozen

# CHANGE PICTURE
# The spares that release 1.2 uses and its rerouted nets, over release 1.1's
# wires of the same nets.
ECO_PICTURE := doc/eco_patch.png

.PHONY: eco-picture
eco-picture: eco-gds
	$(FILL_PYTHON) scripts/eco_picture.py --def $(FINAL_DEF) --base-def $(ROUTE_RESULTS)/6_final.def \
	  --patch $(ECO_PATCH) --lef $(PICTURE_LEFS) --output $(ECO_PICTURE)
