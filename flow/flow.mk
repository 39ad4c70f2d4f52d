# LAYOUT FLOW
# Each stage keeps the hash of its inputs in a stamp file and runs again only
# when that hash changes, whatever the files' dates.
FLOW_BUILD     := $(CURDIR)/build/flow
FLOW_RESULTS   := $(FLOW_BUILD)/results/ihp-sg13g2/speke_tsr/base
FLOW_NETLIST   ?= build/synth/speke_tsr.v
FLOW_SDC       ?= constraints/func.sdc
FLOW_THREADS   ?= 6
GLOBAL_DEF     := $(FLOW_BUILD)/global_placed.def
PLACED_DEF     := $(FLOW_BUILD)/placed.def
CTS_DEF        := $(FLOW_BUILD)/cts.def
FLOORPLAN_DEF  := $(FLOW_BUILD)/floorplan.def
SCAN_CHAINS    := $(FLOW_BUILD)/scan_chains.txt
LAYOUT_PICTURE := doc/layout.png

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_BUILD) \
  SYNTH_NETLIST=$(abspath $(FLOW_NETLIST)) SDC_FILE=$(abspath $(FLOW_SDC)) \
  SCAN_CHAINS_FILE=$(SCAN_CHAINS) OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(FLOW_THREADS)
WRITE_DEF = $(OPENROAD_EXE) -exit $(FLOW_HOME)/scripts/write_def.tcl

FLOORPLAN_INPUTS = $(FLOW_NETLIST) $(FLOW_SDC) flow/config.mk flow/pads.csv \
  flow/floorplan.tcl flow/pads.tcl flow/scan_swap.tcl flow/macros.tcl flow/keepouts.tcl \
  flow/rows.tcl flow/pdn.tcl flow/fastroute.tcl
GLOBAL_PLACE_INPUTS = $(FLOW_BUILD)/floorplan.sha flow/scan_stitch.tcl
PLACE_INPUTS = $(FLOW_BUILD)/global_place.sha
CTS_INPUTS = $(FLOW_BUILD)/place.sha constraints/shift.sdc flow/config_cts.mk flow/cts_sinks.tcl \
  flow/cts_repair.tcl

# run_if_changed STAMP, INPUTS, COMMANDS
define run_if_changed
	@mkdir -p $(FLOW_BUILD)
	@hash=$$(cat $(2) | sha256sum | cut -d' ' -f1); \
	if [ "$$hash" = "$$(cat $(1) 2>/dev/null)" ]; then \
	  echo "$(notdir $(basename $(1))): inputs unchanged"; \
	else \
	  rm -f $(1) && { $(3); } && echo $$hash > $(1); \
	fi
endef

.PHONY: floorplan global-place place cts layout-picture pads-doc check-floorplan check-floorplan-test

floorplan: $(FLOW_NETLIST)
	$(call run_if_changed,$(FLOW_BUILD)/floorplan.sha,$(FLOORPLAN_INPUTS),\
	  $(ORFS) do-yosys do-1_synth do-floorplan && \
	  ODB_FILE=$(FLOW_RESULTS)/2_floorplan.odb DEF_FILE=$(FLOORPLAN_DEF) \
	    $(OPENROAD_EXE) -exit $(FLOW_HOME)/scripts/write_def.tcl > $(FLOW_BUILD)/floorplan_def.log)

global-place: floorplan
	$(call run_if_changed,$(FLOW_BUILD)/global_place.sha,$(GLOBAL_PLACE_INPUTS),\
	  $(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp && \
	  ODB_FILE=$(FLOW_RESULTS)/3_3_place_gp.odb DEF_FILE=$(GLOBAL_DEF) \
	    $(WRITE_DEF) > $(FLOW_BUILD)/global_placed_def.log)

place: global-place
	$(call run_if_changed,$(FLOW_BUILD)/place.sha,$(PLACE_INPUTS),\
	  $(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc && \
	  ODB_FILE=$(FLOW_RESULTS)/3_place.odb DEF_FILE=$(PLACED_DEF) \
	    $(WRITE_DEF) > $(FLOW_BUILD)/placed_def.log)

cts: place
	$(call run_if_changed,$(FLOW_BUILD)/cts.sha,$(CTS_INPUTS),\
	  $(ORFS) do-cts && \
	  ODB_FILE=$(FLOW_RESULTS)/4_cts.odb DEF_FILE=$(CTS_DEF) \
	    $(WRITE_DEF) > $(FLOW_BUILD)/cts_def.log)

layout-picture: place
	$(call run_if_changed,$(FLOW_BUILD)/picture.sha,$(FLOW_BUILD)/place.sha scripts/layout_picture.tcl,\
	  QT_QPA_PLATFORM=offscreen PLACED_DEF=$(PLACED_DEF) PICTURE=$(FLOW_BUILD)/layout.png \
	    openroad -no_splash -exit scripts/layout_picture.tcl > $(FLOW_BUILD)/picture.log 2>&1 && \
	  cp $(FLOW_BUILD)/layout.png $(LAYOUT_PICTURE))

pads-doc:
	tclsh scripts/pads_doc.tcl flow/pads.csv doc/pads.rst

# FLOORPLAN CHECK
# The pad document must match the table that placed the pads.
CHECK_FLOORPLAN = openroad -no_splash -exit scripts/check_floorplan.tcl

check-floorplan: place
	@mkdir -p $(FLOW_BUILD)
	tclsh scripts/pads_doc.tcl flow/pads.csv $(FLOW_BUILD)/pads.rst
	@diff -q $(FLOW_BUILD)/pads.rst doc/pads.rst || { echo "doc/pads.rst is out of date: make pads-doc"; exit 1; }
	PLACED_DEF=$(PLACED_DEF) FLOORPLAN_DEF=$(FLOORPLAN_DEF) SCAN_CHAINS=$(SCAN_CHAINS) \
	  FLOW_CONFIG=flow/config.mk PAD_TABLE=flow/pads.csv \
	  $(CHECK_FLOORPLAN) > $(FLOW_BUILD)/check_floorplan.log 2>&1; \
	  status=$$?; grep -E '^(ok|FAIL) |failures$$' $(FLOW_BUILD)/check_floorplan.log; exit $$status

# The check must fail on the damaged layout of tests/cases/floorplan_bad, in
# each of the groups that the case breaks.
BAD_CASE := tests/cases/floorplan_bad
check-floorplan-test: place
	@mkdir -p $(FLOW_BUILD)/bad
	DEF_IN=$(PLACED_DEF) DEF_OUT=$(FLOW_BUILD)/bad/placed.def CHAINS_IN=$(SCAN_CHAINS) \
	  CHAINS_OUT=$(FLOW_BUILD)/bad/scan_chains.txt FLOORPLAN_IN=$(FLOORPLAN_DEF) \
	  FLOORPLAN_OUT=$(FLOW_BUILD)/bad/floorplan.def CONFIG_IN=flow/config.mk \
	  CONFIG_OUT=$(FLOW_BUILD)/bad/config.mk \
	  openroad -no_splash -exit $(BAD_CASE)/damage.tcl > $(FLOW_BUILD)/bad/damage.log 2>&1
	PLACED_DEF=$(FLOW_BUILD)/bad/placed.def FLOORPLAN_DEF=$(FLOW_BUILD)/bad/floorplan.def \
	  SCAN_CHAINS=$(FLOW_BUILD)/bad/scan_chains.txt FLOW_CONFIG=$(FLOW_BUILD)/bad/config.mk \
	  PAD_TABLE=flow/pads.csv $(CHECK_FLOORPLAN) > $(FLOW_BUILD)/bad/check.log 2>&1; \
	  status=$$?; grep -E '^(ok|FAIL) |failures$$' $(FLOW_BUILD)/bad/check.log | sort -u | head -20; \
	  if [ $$status -eq 0 ]; then echo "check-floorplan passed a bad layout"; exit 1; fi
	@missing=0; while read -r group; do \
	  grep -q "^FAIL $$group:" $(FLOW_BUILD)/bad/check.log || { echo "no failure in $$group"; missing=1; }; \
	done < $(BAD_CASE)/expected; \
	if [ $$missing -ne 0 ]; then exit 1; fi; echo "check-floorplan failed the bad layout as expected"

# TIMING REPORTS
# The standard cells are timed with the flow platform's copy of their library,
# as the flow and sign-off time them. The kit's own copy is a later revision
# and reads up to 0.5 ns slower on the worst path.
KIT_LIBS  := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_LIB   = $(foreach m,512x64 512x32 256x32,$(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_$(m)_c2_bm_bist_$(1).lib)
TIMING_SLOW_LIBS := $(CELL_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT_LIBS)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib $(call SRAM_LIB,slow_1p08V_125C)
TIMING_FAST_LIBS := $(CELL_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(KIT_LIBS)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib $(call SRAM_LIB,fast_1p32V_m55C)
TIMING_DIR := $(FLOW_BUILD)/timing

.PHONY: timing-place timing-cts

timing-place: place
	@mkdir -p $(TIMING_DIR)
	LAYOUT=$(FLOW_RESULTS)/3_place.odb SDC=$(FLOW_SDC) SLOW_LIBS="$(TIMING_SLOW_LIBS)" \
	  REPORT=$(TIMING_DIR)/place.rpt $(OPENROAD_EXE) -exit scripts/timing_report.tcl > $(TIMING_DIR)/place.log 2>&1

timing-cts: cts
	@mkdir -p $(TIMING_DIR)
	LAYOUT=$(FLOW_RESULTS)/4_cts.odb SDC=$(FLOW_SDC) CLOCK_TREE_BUILT=1 SLOW_LIBS="$(TIMING_SLOW_LIBS)" \
	  FAST_LIBS="$(TIMING_FAST_LIBS)" REPORT=$(TIMING_DIR)/cts.rpt \
	  $(OPENROAD_EXE) -exit scripts/timing_report.tcl > $(TIMING_DIR)/cts.log 2>&1
	LAYOUT=$(FLOW_RESULTS)/4_cts.odb SDC=constraints/shift.sdc CLOCK_TREE_BUILT=1 SLOW_LIBS="$(TIMING_SLOW_LIBS)" \
	  FAST_LIBS="$(TIMING_FAST_LIBS)" REPORT=$(TIMING_DIR)/cts_shift.rpt \
	  $(OPENROAD_EXE) -exit scripts/timing_report.tcl > $(TIMING_DIR)/cts_shift.log 2>&1

# PLACED DESIGN CHECK
# The globally placed design is held to its constraints in each mode, and its
# macros and supplies to the layout rules.
CHECK_PLACED = openroad -no_splash -exit scripts/check_placed.tcl
MODE_SDCS := constraints/func.sdc constraints/shift.sdc

.PHONY: check-placed check-placed-test ci-flow ci-early

check-placed: global-place
	@status=0; for sdc in $(MODE_SDCS); do \
	  log=$(FLOW_BUILD)/check_placed_$$(basename $$sdc .sdc).log; \
	  PLACED_DEF=$(GLOBAL_DEF) SDC=$$sdc SLOW_LIBS="$(TIMING_SLOW_LIBS)" \
	    $(CHECK_PLACED) > $$log 2>&1 || status=1; \
	  echo "$$sdc:"; grep -E '^(ok|FAIL) |failures$$' $$log || { echo "no result in $$log"; status=1; }; \
	done; exit $$status

# The check must fail on the damaged design and constraints of
# tests/cases/placed_bad, in each of the groups that the case breaks.
PLACED_BAD := tests/cases/placed_bad
check-placed-test: global-place
	@mkdir -p $(FLOW_BUILD)/placed_bad
	DEF_IN=$(GLOBAL_DEF) DEF_OUT=$(FLOW_BUILD)/placed_bad/placed.def SDC_IN=$(FLOW_SDC) \
	  SDC_OUT=$(FLOW_BUILD)/placed_bad/func.sdc \
	  openroad -no_splash -exit $(PLACED_BAD)/damage.tcl > $(FLOW_BUILD)/placed_bad/damage.log 2>&1
	PLACED_DEF=$(FLOW_BUILD)/placed_bad/placed.def SDC=$(FLOW_BUILD)/placed_bad/func.sdc \
	  SLOW_LIBS="$(TIMING_SLOW_LIBS)" $(CHECK_PLACED) > $(FLOW_BUILD)/placed_bad/check.log 2>&1; \
	  status=$$?; grep -E '^(ok|FAIL) |failures$$' $(FLOW_BUILD)/placed_bad/check.log | head -30; \
	  if [ $$status -eq 0 ]; then echo "check-placed passed a bad design"; exit 1; fi
	@missing=0; while read -r group; do \
	  grep -q "^FAIL $$group:" $(FLOW_BUILD)/placed_bad/check.log || { echo "no failure in $$group"; missing=1; }; \
	done < $(PLACED_BAD)/expected; \
	if [ $$missing -ne 0 ]; then exit 1; fi; echo "check-placed failed the bad design as expected"

ci-flow: check-placed check-placed-test check-floorplan check-floorplan-test

# EARLY SIGN-OFF
ci-early: global-place
	signoff run $(SIGNOFF_CFG) --early $(GLOBAL_DEF) --out $(BUILD)/signoff-early-placed

# CLOCK TREE REPORTS
# Clock arrivals per SRAM and flop group against the insertion and skew limits,
# and the hold buffers' share of the standard-cell area.
.PHONY: clock-report hold-area clock-checks-test

clock-report: cts
	@mkdir -p $(TIMING_DIR)
	LAYOUT=$(FLOW_RESULTS)/4_cts.odb SDC=$(FLOW_SDC) SLOW_LIBS="$(TIMING_SLOW_LIBS)" \
	  REPORT=$(TIMING_DIR)/clock_arrivals.rpt $(OPENROAD_EXE) -exit scripts/clock_report.tcl \
	  > $(TIMING_DIR)/clock_report.log 2>&1; status=$$?; \
	  grep -E '^(ok|FAIL) |failures$$' $(TIMING_DIR)/clock_report.log; exit $$status

hold-area: cts
	@mkdir -p $(TIMING_DIR)
	LAYOUT=$(FLOW_RESULTS)/4_cts.odb REPORT=$(TIMING_DIR)/hold_area.rpt \
	  $(OPENROAD_EXE) -exit scripts/hold_area.tcl > $(TIMING_DIR)/hold_area.log 2>&1; \
	  status=$$?; grep -E '^(ok|FAIL) ' $(TIMING_DIR)/hold_area.log; exit $$status

# Both checks must fail on the damaged tree of tests/cases/clock_bad.
CLOCK_BAD := tests/cases/clock_bad
clock-checks-test: cts
	@mkdir -p $(FLOW_BUILD)/clock_bad
	DB_IN=$(FLOW_RESULTS)/4_cts.odb DB_OUT=$(FLOW_BUILD)/clock_bad/4_cts.odb SLOW_LIBS="$(TIMING_SLOW_LIBS)" \
	  $(OPENROAD_EXE) -exit $(CLOCK_BAD)/damage.tcl > $(FLOW_BUILD)/clock_bad/damage.log 2>&1
	LAYOUT=$(FLOW_BUILD)/clock_bad/4_cts.odb SDC=$(FLOW_SDC) SLOW_LIBS="$(TIMING_SLOW_LIBS)" \
	  REPORT=$(FLOW_BUILD)/clock_bad/clock_arrivals.rpt $(OPENROAD_EXE) -exit scripts/clock_report.tcl \
	  > $(FLOW_BUILD)/clock_bad/clock_report.log 2>&1; \
	  clock_status=$$?; \
	  LAYOUT=$(FLOW_BUILD)/clock_bad/4_cts.odb REPORT=$(FLOW_BUILD)/clock_bad/hold_area.rpt \
	  $(OPENROAD_EXE) -exit scripts/hold_area.tcl > $(FLOW_BUILD)/clock_bad/hold_area.log 2>&1; \
	  hold_status=$$?; \
	  cat $(FLOW_BUILD)/clock_bad/clock_report.log $(FLOW_BUILD)/clock_bad/hold_area.log | grep -E '^FAIL '; \
	  if [ $$clock_status -eq 0 ]; then echo "clock report passed a bad tree"; exit 1; fi; \
	  if [ $$hold_status -eq 0 ]; then echo "hold area check passed a bad layout"; exit 1; fi
	@missing=0; while read -r group; do \
	  cat $(FLOW_BUILD)/clock_bad/clock_report.log $(FLOW_BUILD)/clock_bad/hold_area.log | \
	    grep -q "^FAIL $$group" || { echo "no failure in $$group"; missing=1; }; \
	done < $(CLOCK_BAD)/expected; \
	if [ $$missing -ne 0 ]; then exit 1; fi; echo "clock checks failed the bad tree as expected"

# The placed layout with setup repair on placement estimates.
timing-place-repair: place
	@mkdir -p $(TIMING_DIR)
	LAYOUT=$(FLOW_RESULTS)/3_place.odb SDC=$(FLOW_SDC) SLOW_LIBS="$(TIMING_SLOW_LIBS)" REPAIR_SETUP=1 \
	  REPORT=$(TIMING_DIR)/place_repair.rpt $(OPENROAD_EXE) -exit scripts/timing_report.tcl > $(TIMING_DIR)/place_repair.log 2>&1
