# LAYOUT FLOW
# Each stage keeps the hash of its inputs in a stamp file and runs again only
# when that hash changes, whatever the files' dates. The base's layout is
# built with the 125 MHz grade's constraints, in a folder and layout variant
# of its own, inside the outline that release 1.2 fixed (core width and
# height, die, in um). The 2K's layout has its own folder, variant and
# settings, inside the outline that its frozen netlist gave at 52% starting
# utilization (run N3), which its die area goal locks. The thread counts are
# pinned, because the placer and router give the same layout again only at
# the same count.
# The outline is set, not defaulted, because it is exported: a make of the
# 2K started from a make of the base (make ci, make signoff) would otherwise
# take the base's outline from its environment.
ifeq ($(PART),2k)
FLOW_BUILD        := $(CURDIR)/build/flow-2k
FLOW_VARIANT      ?= part2k
FLOW_CONFIG       := flow/config_2k.mk
FLOW_SDC          ?= constraints/func.sdc
FLOORPLAN_OUTLINE := 2389.44 2388.96 3110
else
FLOW_BUILD        := $(CURDIR)/build/flow-125
FLOW_VARIANT      ?= grade125
FLOW_CONFIG       := flow/config.mk
FLOW_SDC          ?= $(GRADE_SDC)
FLOORPLAN_OUTLINE := 2112.96 2113.02 2834
endif
FLOW_RESULTS      := $(FLOW_BUILD)/results/ihp-sg13g2/$(TOP)/$(FLOW_VARIANT)
FLOW_NETLIST      ?= $(SYNTH_NET)
FLOW_THREADS      ?= 8
export FLOORPLAN_OUTLINE
GLOBAL_DEF     := $(FLOW_BUILD)/global_placed.def
PLACED_DEF     := $(FLOW_BUILD)/placed.def
CTS_DEF        := $(FLOW_BUILD)/cts.def
FLOORPLAN_DEF  := $(FLOW_BUILD)/floorplan.def
SCAN_CHAINS    := $(FLOW_BUILD)/scan_chains.txt
LAYOUT_PICTURE := doc/layout$(if $(PART),_$(PART)).png

# Every stage estimates the wires with the capacitance scales that the routed
# layout is timed with, the hand-off's.
CORNER_CAP_SCALES = slow $(HANDOFF_CAP_slow_1p08V_125C) fast $(HANDOFF_CAP_fast_1p32V_m40C)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(FLOW_BUILD) \
  SYNTH_NETLIST=$(abspath $(FLOW_NETLIST)) SDC_FILE=$(abspath $(FLOW_SDC)) \
  SCAN_CHAINS_FILE=$(SCAN_CHAINS) OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(FLOW_THREADS) \
  FLOW_VARIANT=$(FLOW_VARIANT) $(if $(FLOORPLAN_OUTLINE),FLOORPLAN_OUTLINE="$(FLOORPLAN_OUTLINE)") \
  CORNER_CAP_SCALES="$(CORNER_CAP_SCALES)"
WRITE_DEF = $(OPENROAD_EXE) -exit $(FLOW_HOME)/scripts/write_def.tcl

# config.mk includes config_cts.mk and config_route.mk, whose margins reach the
# repair of the floorplan and placement stages too, so all three are inputs
# of the floorplan, and the 2K's settings include all of them.
FLOW_CONFIGS = $(sort $(FLOW_CONFIG) flow/config.mk flow/config_cts.mk flow/config_route.mk)
FLOORPLAN_INPUTS = $(FLOW_NETLIST) $(FLOW_SDC) $(FLOW_BUILD)/outline.txt $(FLOW_BUILD)/corner_scales.txt \
  $(FLOW_CONFIGS) flow/corner_rc.tcl flow/pads.csv flow/floorplan.tcl flow/pads.tcl flow/scan_swap.tcl \
  flow/macros.tcl flow/keepouts.tcl flow/rows.tcl flow/pdn.tcl flow/fastroute.tcl
GLOBAL_PLACE_INPUTS = $(FLOW_BUILD)/floorplan.sha flow/scan_stitch.tcl flow/spares.tcl
PLACE_INPUTS = $(FLOW_BUILD)/global_place.sha flow/read_registers.tcl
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

# The held outline, if any, and the corner scales are inputs of the floorplan
# like the files.
floorplan: $(FLOW_NETLIST)
	@mkdir -p $(FLOW_BUILD) && echo "$(FLOORPLAN_OUTLINE)" > $(FLOW_BUILD)/outline.txt
	@echo "$(CORNER_CAP_SCALES)" > $(FLOW_BUILD)/corner_scales.txt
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
	  FLOW_CONFIG=$(FLOW_CONFIG) PAD_TABLE=flow/pads.csv \
	  $(CHECK_FLOORPLAN) > $(FLOW_BUILD)/check_floorplan.log 2>&1; \
	  status=$$?; grep -E '^(ok|FAIL) |failures$$' $(FLOW_BUILD)/check_floorplan.log; exit $$status

# The check must fail on the damaged layout of tests/cases/floorplan_bad, in
# each of the groups that the case breaks. With a held outline the starting
# utilization is only reported, so the case is given an outline with another
# die, which the utilization group must refuse.
BAD_CASE    := tests/cases/floorplan_bad
BAD_OUTLINE := 2112.96 2113.02 2900
check-floorplan-test: place
	@mkdir -p $(FLOW_BUILD)/bad
	DEF_IN=$(PLACED_DEF) DEF_OUT=$(FLOW_BUILD)/bad/placed.def CHAINS_IN=$(SCAN_CHAINS) \
	  CHAINS_OUT=$(FLOW_BUILD)/bad/scan_chains.txt FLOORPLAN_IN=$(FLOORPLAN_DEF) \
	  FLOORPLAN_OUT=$(FLOW_BUILD)/bad/floorplan.def CONFIG_IN=flow/config.mk \
	  CONFIG_OUT=$(FLOW_BUILD)/bad/config.mk \
	  openroad -no_splash -exit $(BAD_CASE)/damage.tcl > $(FLOW_BUILD)/bad/damage.log 2>&1
	PLACED_DEF=$(FLOW_BUILD)/bad/placed.def FLOORPLAN_DEF=$(FLOW_BUILD)/bad/floorplan.def \
	  SCAN_CHAINS=$(FLOW_BUILD)/bad/scan_chains.txt FLOW_CONFIG=$(FLOW_BUILD)/bad/config.mk \
	  $(if $(FLOORPLAN_OUTLINE),FLOORPLAN_OUTLINE="$(BAD_OUTLINE)") \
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
SRAM_LIB   = $(foreach macro,$(SRAM_MACROS),$(KIT_LIBS)/sg13g2_sram/lib/$(macro)_$(1).lib)
TIMING_SLOW_LIBS := $(CELL_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT_LIBS)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib $(call SRAM_LIB,slow_1p08V_125C)
TIMING_FAST_LIBS := $(CELL_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(KIT_LIBS)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib $(call SRAM_LIB,fast_1p32V_m55C)
TIMING_DIR := $(FLOW_BUILD)/timing
TIMING_WIRES = CORNER_CAP_SCALES="$(CORNER_CAP_SCALES)" PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2

.PHONY: timing-place timing-cts

timing-place: place
	@mkdir -p $(TIMING_DIR)
	LAYOUT=$(FLOW_RESULTS)/3_place.odb SDC=$(FLOW_SDC) SLOW_LIBS="$(TIMING_SLOW_LIBS)" $(TIMING_WIRES) \
	  REPORT=$(TIMING_DIR)/place.rpt $(OPENROAD_EXE) -exit scripts/timing_report.tcl > $(TIMING_DIR)/place.log 2>&1

timing-cts: cts
	@mkdir -p $(TIMING_DIR)
	LAYOUT=$(FLOW_RESULTS)/4_cts.odb SDC=$(FLOW_SDC) CLOCK_TREE_BUILT=1 SLOW_LIBS="$(TIMING_SLOW_LIBS)" \
	  FAST_LIBS="$(TIMING_FAST_LIBS)" REPORT=$(TIMING_DIR)/cts.rpt $(TIMING_WIRES) \
	  $(OPENROAD_EXE) -exit scripts/timing_report.tcl > $(TIMING_DIR)/cts.log 2>&1
	LAYOUT=$(FLOW_RESULTS)/4_cts.odb SDC=constraints/shift.sdc CLOCK_TREE_BUILT=1 SLOW_LIBS="$(TIMING_SLOW_LIBS)" \
	  FAST_LIBS="$(TIMING_FAST_LIBS)" REPORT=$(TIMING_DIR)/cts_shift.rpt $(TIMING_WIRES) \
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

# The checks' bad-input tests damage the base's layout and run with it alone.
ifeq ($(PART),2k)
ci-flow: check-placed check-floorplan
else
ci-flow: check-placed check-placed-test check-floorplan check-floorplan-test check-floorplan-final-test
endif

# EARLY SIGN-OFF
ci-early: global-place
	$(if $(GRADE_CFG),signoff run $(GRADE_CFG) --early $(GLOBAL_DEF) --out $(BUILD)/signoff-early-placed-125)
	signoff run $(SIGNOFF_CFG) --early $(GLOBAL_DEF) --out $(BUILD)/signoff-early-placed$(if $(PART),-$(PART))

# ROUTED PARASITICS
# The routed database is extracted once with the hand-off's rules and corner
# scales, and again only when its content changes.
FINAL_RC_DIR   ?= $(FLOW_BUILD)/final_rc
CLOCK_THREADS  ?= 4
CLOCK_TOOL      = $(OPENROAD_EXE) -threads $(CLOCK_THREADS) -exit
FINAL_CORNER_SCALES = $(foreach corner,$(HANDOFF_CORNERS),$(corner) $(HANDOFF_CAP_$(corner)))

.PHONY: final-parasitics

final-parasitics:
	@test -s $(FINAL_DB) || { echo "FAIL inputs: no routed database at $(FINAL_DB)"; exit 1; }
	@mkdir -p $(FINAL_RC_DIR)
	$(call run_if_changed,$(FINAL_RC_DIR)/extract.sha,$(FINAL_DB) $(HANDOFF_RULES) scripts/final_parasitics.tcl flow/handoff.mk,\
	  DATABASE=$(FINAL_DB) RC_RULES=$(HANDOFF_RULES) SPEF_DIR=$(FINAL_RC_DIR) CORNERS="$(FINAL_CORNER_SCALES)" \
	    $(CLOCK_TOOL) scripts/final_parasitics.tcl > $(FINAL_RC_DIR)/extract.log 2>&1 \
	    || { tail -n 5 $(FINAL_RC_DIR)/extract.log; false; })

# CLOCK ARRIVALS AND HOLD AREA
# Clock arrivals per SRAM and flop group on the routed layout against the
# insertion and skew limits, and the hold cells' share of the standard-cell
# area. Each corner is timed in a session of its own, because with several
# corners loaded the latency of a divided clock takes another corner's
# delays. The slow corner runs last, reads the others' arrivals and is the
# one judged.
CLOCK_DIR    ?= $(FLOW_BUILD)/clock
CLOCK_JUDGED := slow_1p08V_125C
CLOCK_BESIDE  = $(filter-out $(CLOCK_JUDGED),$(HANDOFF_CORNERS))

# clock_session DATABASE, SPEF_DIR, OUT_DIR, CORNER
clock_session = LAYOUT=$(1) SDC=$(FLOW_SDC) CORNER=$(4) LIBS="$(HANDOFF_LIBS_$(4))" \
  SPEF=$(2)/$(4).spef ARRIVALS=$(3)/arrivals_$(4).txt \
  $(if $(filter $(4),$(CLOCK_JUDGED)),REPORT=$(3)/clock_arrivals.rpt \
    BESIDE="$(foreach corner,$(CLOCK_BESIDE),$(3)/arrivals_$(corner).txt)") \
  $(CLOCK_TOOL) scripts/clock_report.tcl > $(3)/clock_$(4).log 2>&1 || status=1;

# clock_sessions DATABASE, SPEF_DIR, OUT_DIR leaves the shell's status at 1
# if any session failed or the judged one gave no result.
clock_sessions = mkdir -p $(3); rm -f $(3)/arrivals_*.txt $(3)/clock_*.log $(3)/clock_arrivals.rpt; \
  status=0; \
  $(foreach corner,$(CLOCK_BESIDE) $(CLOCK_JUDGED),$(call clock_session,$(1),$(2),$(3),$(corner))) \
  for corner in $(CLOCK_BESIDE); do \
    grep -E '^FAIL ' $(3)/clock_$$corner.log | sed "s/^/$$corner: /"; \
  done; \
  grep -E '^(ok|FAIL|    ) |failures$$' $(3)/clock_$(CLOCK_JUDGED).log; \
  grep -qE '^[0-9]+ failures$$' $(3)/clock_$(CLOCK_JUDGED).log || { echo "FAIL clock report: no result"; status=1; };

.PHONY: clock-report hold-area clock-checks-test

clock-report: final-parasitics
	@$(call clock_sessions,$(FINAL_DB),$(FINAL_RC_DIR),$(CLOCK_DIR)) exit $$status

hold-area:
	@mkdir -p $(CLOCK_DIR)
	@LAYOUT=$(FINAL_DB) REPORT=$(CLOCK_DIR)/hold_area.rpt \
	  $(CLOCK_TOOL) scripts/hold_area.tcl > $(CLOCK_DIR)/hold_area.log 2>&1; status=$$?; \
	  grep -E '^(ok|FAIL|    ) ' $(CLOCK_DIR)/hold_area.log || { echo "FAIL hold area: no result"; status=1; }; \
	  exit $$status

# Both checks must fail on the damaged routed layout of tests/cases/clock_bad,
# read with the good layout's parasitics, in each group that the case breaks.
# The clock report must also fail on the good layout when one corner's
# parasitics are missing, and when a line of one corner's arrivals is broken.
CLOCK_BAD      := tests/cases/clock_bad
CLOCK_BAD_DIR   = $(CLOCK_DIR)/clock_bad
CLOCK_NO_FAST   = $(CLOCK_BAD_DIR)/no_fast
CLOCK_UNPARSED  = $(CLOCK_BAD_DIR)/unparsed

clock-checks-test: final-parasitics
	@mkdir -p $(CLOCK_BAD_DIR)
	@rm -f $(CLOCK_BAD_DIR)/6_final.odb
	DB_IN=$(FINAL_DB) DB_OUT=$(CLOCK_BAD_DIR)/6_final.odb SLOW_LIBS="$(TIMING_SLOW_LIBS)" \
	  $(CLOCK_TOOL) $(CLOCK_BAD)/damage.tcl > $(CLOCK_BAD_DIR)/damage.log 2>&1 \
	  || { tail -n 5 $(CLOCK_BAD_DIR)/damage.log; exit 1; }
	@grep '^Damaged' $(CLOCK_BAD_DIR)/damage.log
	@{ $(call clock_sessions,$(CLOCK_BAD_DIR)/6_final.odb,$(FINAL_RC_DIR),$(CLOCK_BAD_DIR)) \
	  echo $$status > $(CLOCK_BAD_DIR)/clock.status; } > $(CLOCK_BAD_DIR)/clock.out
	@LAYOUT=$(CLOCK_BAD_DIR)/6_final.odb REPORT=$(CLOCK_BAD_DIR)/hold_area.rpt \
	  $(CLOCK_TOOL) scripts/hold_area.tcl > $(CLOCK_BAD_DIR)/hold_area.log 2>&1; \
	  echo $$? > $(CLOCK_BAD_DIR)/hold.status
	@grep -hE '^FAIL ' $(CLOCK_BAD_DIR)/clock_*.log $(CLOCK_BAD_DIR)/hold_area.log | sort -u | cut -c1-160
	@failed=0; \
	[ "$$(cat $(CLOCK_BAD_DIR)/clock.status)" = 1 ] || { echo "clock report passed a bad layout"; failed=1; }; \
	[ "$$(cat $(CLOCK_BAD_DIR)/hold.status)" = 1 ] || { echo "hold area check passed a bad layout"; failed=1; }; \
	while read -r group; do \
	  cat $(CLOCK_BAD_DIR)/clock_$(CLOCK_JUDGED).log $(CLOCK_BAD_DIR)/hold_area.log | \
	    grep -q "^FAIL $$group" || { echo "no failure in $$group"; failed=1; }; \
	done < $(CLOCK_BAD)/expected; \
	exit $$failed
	@mkdir -p $(CLOCK_NO_FAST)
	@rm -f $(CLOCK_NO_FAST)/*.spef
	@for corner in $(filter-out fast_1p32V_m40C,$(HANDOFF_CORNERS)); do \
	  ln -s $(abspath $(FINAL_RC_DIR))/$$corner.spef $(CLOCK_NO_FAST)/$$corner.spef; done
	@{ $(call clock_sessions,$(FINAL_DB),$(CLOCK_NO_FAST),$(CLOCK_NO_FAST)) \
	  echo $$status > $(CLOCK_NO_FAST)/clock.status; } > $(CLOCK_NO_FAST)/clock.out
	@grep -hE '^FAIL inputs' $(CLOCK_NO_FAST)/clock_*.log | cut -c1-160
	@[ "$$(cat $(CLOCK_NO_FAST)/clock.status)" = 1 ] && \
	  grep -q '^FAIL inputs' $(CLOCK_NO_FAST)/clock_fast_1p32V_m40C.log && \
	  grep -q '^FAIL inputs' $(CLOCK_NO_FAST)/clock_$(CLOCK_JUDGED).log || \
	  { echo "clock report passed without the fast corner's parasitics"; exit 1; }
	@mkdir -p $(CLOCK_UNPARSED)
	@rm -f $(CLOCK_UNPARSED)/*
	@cp $(CLOCK_NO_FAST)/arrivals_typ_1p20V_25C.txt $(CLOCK_UNPARSED)/
	@sed -e '1s/.*/corner fast_1p32V_m40C/' -e '5s/ [-0-9.]*$$/ 2.x/' $(CLOCK_NO_FAST)/arrivals_typ_1p20V_25C.txt \
	  > $(CLOCK_UNPARSED)/arrivals_fast_1p32V_m40C.txt
	@status=0; $(call clock_session,$(FINAL_DB),$(FINAL_RC_DIR),$(CLOCK_UNPARSED),$(CLOCK_JUDGED)) \
	  grep -E '^FAIL inputs' $(CLOCK_UNPARSED)/clock_$(CLOCK_JUDGED).log | cut -c1-160; \
	  [ $$status = 1 ] && grep -q '^FAIL inputs: unparsed line' $(CLOCK_UNPARSED)/clock_$(CLOCK_JUDGED).log || \
	  { echo "clock report passed a broken line of the fast corner's arrivals"; exit 1; }
	@echo "clock checks failed the bad layout, the missing corner and the broken line as expected"

# EDGE TERMS OF CORE_CLK
# The output slack that each corner loses when the core_clk pad sees a 1.0 ns
# falling edge (hold) or a 0.12 ns one (setup), against the driving cell's own
# edge, with the rising edge at the other end of the range. The forwarded
# clocks' uncertainty must carry the largest term of each kind (integration
# notes, Duty cycle and edges). The terms follow the pad's own edge, which the
# extraction of the clock port sets, so they are read from a sign-off run's
# layout and parasitics (EDGE_SIGNOFF, a folder that signoff run wrote).
EDGE_SIGNOFF ?= build/signoff/$(basename $(notdir $(or $(GRADE_CFG),$(SIGNOFF_CFG))))
EDGE_DIR     ?= $(FLOW_BUILD)/edge_terms

# edge_case CORNER, FALL, RISE, NAME
edge_case = LAYOUT=$(EDGE_SIGNOFF)/layout/final.odb SDC=$(FLOW_SDC) CORNER=$(1) LIBS="$(HANDOFF_LIBS_$(1))" \
  SPEF=$(EDGE_SIGNOFF)/parasitics/$(1).spef FALL=$(2) RISE=$(3) \
  $(CLOCK_TOOL) scripts/edge_terms.tcl > $(EDGE_DIR)/$(1)_$(4).log 2>&1 \
  || status=1;

.PHONY: edge-terms

edge-terms:
	@mkdir -p $(EDGE_DIR)
	@rm -f $(EDGE_DIR)/*.log
	@status=0; \
	$(foreach corner,$(HANDOFF_CORNERS),$(call edge_case,$(corner),,,own) \
	  $(call edge_case,$(corner),1.0,0.12,hold) $(call edge_case,$(corner),0.12,1.0,setup)) \
	grep -h '^edge ' $(EDGE_DIR)/*.log > $(EDGE_DIR)/cases.txt; \
	awk '{ hold[$$2, $$3] = $$5; setup[$$2, $$3] = $$7; corners[$$2] = 1 } \
	  END { for (corner in corners) printf "%s: hold term %.3f ns, setup term %.3f ns\n", corner, \
	    hold[corner, "own"] - hold[corner, "1.0"], setup[corner, "own"] - setup[corner, "0.12"] }' \
	  $(EDGE_DIR)/cases.txt | sort | tee $(EDGE_DIR)/edge_terms.txt; \
	[ $$(wc -l < $(EDGE_DIR)/cases.txt) -eq 9 ] || { echo "FAIL edge terms: $$(wc -l < $(EDGE_DIR)/cases.txt) of 9 cases"; status=1; }; \
	exit $$status

# The placed layout with setup repair on placement estimates.
timing-place-repair: place
	@mkdir -p $(TIMING_DIR)
	LAYOUT=$(FLOW_RESULTS)/3_place.odb SDC=$(FLOW_SDC) SLOW_LIBS="$(TIMING_SLOW_LIBS)" REPAIR_SETUP=1 $(TIMING_WIRES) \
	  REPORT=$(TIMING_DIR)/place_repair.rpt $(OPENROAD_EXE) -exit scripts/timing_report.tcl > $(TIMING_DIR)/place_repair.log 2>&1

# PATH CLASSES
# Endpoints below CLASS_SLACK ns by path class, on one stage's database, at
# one corner (CLASS_CORNER, slow or fast) and for setup (CLASS_DELAY max) or
# hold (min) in the mode of CLASS_SDC: 3_place with ideal clocks and
# placement estimates, 4_cts with the tree, 5_1_grt with global route
# estimates, or 6_final with the routed extraction of that corner
# (CLASS_SPEF, by default make final-parasitics'). CLASS_SIGNOFF names the
# sign-off command's endpoint list of the same mode and corner
# (timing/MODE/CORNER/sta.tsv), whose worst slack of each class is then
# printed beside the flow's.
CLASS_STAGE    ?= 6_final
CLASS_CORNER   ?= slow
CLASS_DELAY    ?= max
CLASS_SDC      ?= $(FLOW_SDC)
CLASS_SLACK    ?= 0
CLASS_SIGNOFF  ?=
CLASS_RUN      ?= $(CLASS_STAGE) in $(FLOW_BUILD)
CLASS_LIBS      = $(if $(filter fast,$(CLASS_CORNER)),$(TIMING_FAST_LIBS),$(TIMING_SLOW_LIBS))
CLASS_SPEF     ?= $(if $(filter 6_final,$(CLASS_STAGE)),$(FINAL_RC_DIR)/$(filter $(CLASS_CORNER)_%,$(HANDOFF_CORNERS)).spef)
CLASS_ESTIMATE  = $(if $(filter 5_1_grt,$(CLASS_STAGE)),global_routing,placement)
CLASS_NAME      = $(CLASS_STAGE)_$(basename $(notdir $(CLASS_SDC)))_$(CLASS_CORNER)_$(CLASS_DELAY)_$(CLASS_SLACK)

.PHONY: path-classes
path-classes: $(if $(filter 6_final,$(CLASS_STAGE)),final-parasitics)
	@mkdir -p $(FLOW_BUILD)/classes
	LAYOUT=$(FLOW_RESULTS)/$(CLASS_STAGE).odb SDC=$(CLASS_SDC) LIBS="$(CLASS_LIBS)" SPEF=$(CLASS_SPEF) \
	  CORNER=$(CLASS_CORNER) DELAY=$(CLASS_DELAY) ESTIMATE=$(CLASS_ESTIMATE) SIGNOFF=$(CLASS_SIGNOFF) \
	  $(TIMING_WIRES) CLOCK_TREE_BUILT=$(if $(filter 3_place,$(CLASS_STAGE)),0,1) SLACK_MAX=$(CLASS_SLACK) RUN="$(CLASS_RUN)" \
	  REPORT=$(FLOW_BUILD)/classes/$(CLASS_NAME).txt \
	  $(OPENROAD_EXE) -exit scripts/path_classes.tcl > $(FLOW_BUILD)/classes/$(CLASS_NAME).log 2>&1; \
	  status=$$?; tail -n 1 $(FLOW_BUILD)/classes/$(CLASS_NAME).log; \
	  cat $(FLOW_BUILD)/classes/$(CLASS_NAME).txt; exit $$status
