# ROUTING AND GDS
# The stages after the clock tree work in the layout flow's own area unless
# ROUTE_BUILD names a scratch copy. ROUTE_AFTER is the target that leaves the
# clock tree database there.
ROUTE_BUILD    ?= $(FLOW_BUILD)
ROUTE_AFTER    ?= cts
ROUTE_THREADS  ?= 8
ROUTE_RESULTS   = $(abspath $(ROUTE_BUILD))/results/ihp-sg13g2/$(TOP)/$(FLOW_VARIANT)
ROUTE_LOGS      = $(abspath $(ROUTE_BUILD))/logs/ihp-sg13g2/$(TOP)/$(FLOW_VARIANT)
ROUTE_ORFS      = $(ORFS) WORK_HOME=$(abspath $(ROUTE_BUILD)) NUM_CORES=$(ROUTE_THREADS)
FINAL_GDS       = $(ROUTE_BUILD)/$(TOP).gds
FINAL_DEF       = $(ROUTE_RESULTS)/6_final.def
FINAL_DB        = $(ROUTE_RESULTS)/6_final.odb
SCAN_ODB       ?= $(FINAL_DB)
FILL_PYTHON    ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
SEALRING        = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout \
  klayout -n sg13g2 -zz -r $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/sealring.py

ROUTE_INPUTS = $(ROUTE_RESULTS)/4_cts.odb $(ROUTE_RESULTS)/4_cts.sdc $(FLOW_CONFIGS) $(FLOW_BUILD)/corner_scales.txt \
  flow/corner_rc.tcl flow/fastroute.tcl flow/route_global.tcl flow/route_antennas.tcl flow/decap.tcl $(FLOW_SDC) \
  constraints/shift.sdc
FINISH_INPUTS = $(ROUTE_BUILD)/route.sha flow/final_corners.tcl flow/handoff.mk
# The settings go on the command line, since the configuration files are inputs
# of the earlier stages.
FINAL_REPORT_CORNERS = PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/final_corners.tcl \
  FINAL_CAP_SCALES="$(CORNER_CAP_SCALES)"
GDS_INPUTS = $(ROUTE_BUILD)/finish.sha flow/finish_fill.py

.PHONY: route finish gds signoff

route: $(ROUTE_AFTER)
	$(call run_if_changed,$(ROUTE_BUILD)/route.sha,$(ROUTE_INPUTS),\
	  $(ROUTE_ORFS) do-route)

finish: route
	$(call run_if_changed,$(ROUTE_BUILD)/finish.sha,$(FINISH_INPUTS),\
	  $(ROUTE_ORFS) $(FINAL_REPORT_CORNERS) do-finish)

# The flow's merge streams the routed DEF with the cells' layouts. The kit's
# seal ring script then adds the ring to the top cell at the die's size, and
# the fill goes into the same top cell.
gds: finish
	$(call run_if_changed,$(ROUTE_BUILD)/gds.sha,$(GDS_INPUTS),\
	  $(ROUTE_ORFS) do-gds && \
	  die=$$(awk '/^UNITS DISTANCE/ { unit = $$4 } /^DIEAREA/ { print $$7 / unit " " $$8 / unit; exit }' \
	    $(ROUTE_RESULTS)/6_final.def) && \
	  $(SEALRING) -rd width=$${die% *} -rd height=$${die#* } -rd input=$(ROUTE_RESULTS)/6_final.gds \
	    -rd output=$(ROUTE_BUILD)/sealed.gds > $(ROUTE_LOGS)/7_1_sealring.log 2>&1 && \
	  $(FILL_PYTHON) flow/finish_fill.py --input $(ROUTE_BUILD)/sealed.gds --output $(FINAL_GDS) \
	    --threads $(ROUTE_THREADS) > $(ROUTE_LOGS)/7_2_fill.log 2>&1)

# SIGN-OFF
# The base's layout is signed off under the 125 MHz grade's configuration and
# then under the 117.5 MHz part's, one whole run at a time, and the 2K's under
# its own. The project's own checks follow. The target fails if any of them
# failed. Each sign-off command stands on a line of its own, so that make -n
# lists it without running it.
SIGNOFF_CORES  ?= 4
# --record writes the run's figures to runs/signoff.csv, --release applies
# the release bars.
SIGNOFF_FLAGS  ?=
SIGNOFF_FAILED  = $(BUILD)/signoff$(if $(PART),-$(PART)).failed
ifeq ($(PART),2k)
SIGNOFF_CHECKS += check-floorplan check-floorplan-final clock-report hold-area scan-sim xcheck check-layers \
  spare-check
else
SIGNOFF_CHECKS += check-floorplan check-floorplan-final clock-report hold-area scan-sim xcheck check-layers-test \
  spare-check spare-check-test mutant-pins mutant-pins-test pins-vs-2.0 pins-vs-2.0-test \
  gates-vs-2.0 gates-vs-2.0-test pins-vs-2.1 pins-vs-2.1-test base-vs-2.1 base-vs-2.1-test
endif

.PHONY: signoff-level

# Every level, the base first: a failure of one does not stop the other.
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-level PART= || status=1; \
	$(MAKE) --no-print-directory signoff-level PART=2k || status=1; \
	exit $$status

signoff-level: gds synth
	@rm -f $(SIGNOFF_FAILED)
	$(if $(GRADE_CFG),signoff run $(GRADE_CFG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || touch $(SIGNOFF_FAILED))
	signoff run $(SIGNOFF_CFG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || touch $(SIGNOFF_FAILED)
	@for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "$$check failed"; touch $(SIGNOFF_FAILED); }; \
	done
	@test ! -f $(SIGNOFF_FAILED)

# FLOORPLAN CHECK OF THE ROUTED LAYOUT
# The final layout's pads, macros, keepouts and utilization are held to the
# same rules as the placed one. Its scan chains are judged by the scan shift
# simulation and its wires by the signal layer check below. The test runs the same groups on the damaged copy of
# the floorplan check's test and must see the pad order fail.
FINAL_GROUPS = utilization keepouts pads orientation

check-floorplan-final: gds
	@PLACED_DEF=$(FINAL_DEF) FLOORPLAN_DEF=$(FLOORPLAN_DEF) SCAN_CHAINS=$(SCAN_CHAINS) \
	  FLOW_CONFIG=$(FLOW_CONFIG) PAD_TABLE=flow/pads.csv CHECK_GROUPS="$(FINAL_GROUPS)" \
	  $(CHECK_FLOORPLAN) > $(ROUTE_BUILD)/check_floorplan_final.log 2>&1; \
	  status=$$?; grep -E '^(ok|FAIL) |failures$$' $(ROUTE_BUILD)/check_floorplan_final.log; exit $$status

check-floorplan-final-test: check-floorplan-test
	@PLACED_DEF=$(FLOW_BUILD)/bad/placed.def FLOORPLAN_DEF=$(FLOW_BUILD)/bad/floorplan.def \
	  SCAN_CHAINS=$(FLOW_BUILD)/bad/scan_chains.txt FLOW_CONFIG=$(FLOW_BUILD)/bad/config.mk \
	  PAD_TABLE=flow/pads.csv CHECK_GROUPS="$(FINAL_GROUPS)" \
	  $(CHECK_FLOORPLAN) > $(FLOW_BUILD)/bad/check_final.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] || ! grep -q '^FAIL pads:' $(FLOW_BUILD)/bad/check_final.log; then \
	    echo "check-floorplan-final passed the damaged pad order"; exit 1; fi; \
	  if grep -q '^FAIL scan:' $(FLOW_BUILD)/bad/check_final.log; then \
	    echo "check-floorplan-final judged a group it was not given"; exit 1; fi; \
	  echo "check-floorplan-final failed the damaged layout as expected"

# SIGNAL LAYERS
# The project's own check that no signal wire runs above Metal5, and its test
# on a copy with one wire moved to TopMetal1.

check-layers:
	python3 scripts/check_signal_layers.py $(FINAL_DEF) Metal5

check-layers-test: check-layers
	@mkdir -p $(ROUTE_BUILD)/layers_bad
	python3 tests/cases/layers_bad/damage.py $(FINAL_DEF) $(ROUTE_BUILD)/layers_bad/6_final.def
	@if python3 scripts/check_signal_layers.py $(ROUTE_BUILD)/layers_bad/6_final.def Metal5; then \
	  echo "check-layers passed a layout with a wire on TopMetal1"; exit 1; \
	else echo "check-layers failed the damaged layout as expected"; fi

# LAYOUT PICTURE
# The committed picture is of the routed layout.
layout-picture-final:
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$(FINAL_DEF) PICTURE=$(ROUTE_BUILD)/layout.png \
	  openroad -no_splash -exit scripts/layout_picture.tcl > $(ROUTE_BUILD)/picture.log 2>&1
	cp $(ROUTE_BUILD)/layout.png $(LAYOUT_PICTURE)

# SPARE TABLE
# The committed table of spare cells is written from the routed database, one
# for each level, and the sign-off holds the layout to it. The test damages a copy of the layout
# and the table and must see each fault reported.
SPARE_TABLE := doc/spare_cells$(if $(PART),_$(PART)).csv
SPARE_CHECK  = $(OPENROAD_EXE) -exit scripts/spare_table.tcl
SPARE_BAD   := tests/cases/spares_bad
# Release 2.0 carries every function in its RTL, so its list of spares wired
# into the logic is empty, and any spare in use is a fault. The test's own
# list wires one spare, so that a wiring fault can be seen too.
SPARE_PATCH := flow/spares_used.csv

.PHONY: spare-table spare-check spare-check-test

spare-table: gds
	MODE=write LAYOUT=$(FINAL_DB) TABLE=$(SPARE_TABLE) PATCH=$(SPARE_PATCH) $(SPARE_CHECK) > $(ROUTE_BUILD)/spare_table.log 2>&1; \
	  status=$$?; grep -E '^(Wrote|FAIL)' $(ROUTE_BUILD)/spare_table.log; exit $$status

spare-check: gds
	@MODE=check LAYOUT=$(FINAL_DB) TABLE=$(SPARE_TABLE) PATCH=$(SPARE_PATCH) $(SPARE_CHECK) > $(ROUTE_BUILD)/spare_check.log 2>&1; \
	  status=$$?; grep -E '^(ok|FAIL) ' $(ROUTE_BUILD)/spare_check.log || { echo "FAIL spares: no result"; status=1; }; \
	  exit $$status

spare-check-test: gds
	@mkdir -p $(ROUTE_BUILD)/spares_bad
	@DB_IN=$(FINAL_DB) DB_OUT=$(ROUTE_BUILD)/spares_bad/6_final.odb TABLE_IN=$(SPARE_TABLE) \
	  TABLE_OUT=$(ROUTE_BUILD)/spares_bad/spare_cells.csv \
	  $(OPENROAD_EXE) -exit $(SPARE_BAD)/damage.tcl > $(ROUTE_BUILD)/spares_bad/damage.log 2>&1 \
	  || { tail -n 5 $(ROUTE_BUILD)/spares_bad/damage.log; exit 1; }
	@MODE=check LAYOUT=$(ROUTE_BUILD)/spares_bad/6_final.odb TABLE=$(ROUTE_BUILD)/spares_bad/spare_cells.csv PATCH=$(SPARE_BAD)/patch.csv \
	  $(SPARE_CHECK) > $(ROUTE_BUILD)/spares_bad/check.log 2>&1; status=$$?; \
	  grep -E '^FAIL ' $(ROUTE_BUILD)/spares_bad/check.log; \
	  if [ $$status -eq 0 ]; then echo "spare-check passed a damaged layout"; exit 1; fi; \
	  missing=0; while read -r message; do \
	    grep -q "^FAIL spares: .*$$message" $(ROUTE_BUILD)/spares_bad/check.log || { echo "not reported: $$message"; missing=1; }; \
	  done < $(SPARE_BAD)/expected; \
	  if [ $$missing -ne 0 ]; then exit 1; fi; echo "spare-check failed the damaged layout as expected"

# DECAP CAPACITANCE
# The capacitances that DECAP_CELLS gives the decap step.
.PHONY: decap-capacitance
decap-capacitance:
	scripts/decap_capacitance.sh

# SPARE PICTURE
# Spare clusters in red over the macros and pads, from the routed DEF.
SPARE_PICTURE := doc/spares$(if $(PART),_$(PART)).png
PICTURE_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_io.lef \
  $(foreach macro,$(SRAM_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)

.PHONY: spare-picture
spare-picture: gds
	$(FILL_PYTHON) scripts/spare_picture.py --def $(FINAL_DEF) --lef $(PICTURE_LEFS) --output $(SPARE_PICTURE)
