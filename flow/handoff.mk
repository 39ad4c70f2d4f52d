# HAND-OFF VIEWS
# The views come from one routed database, by default the level's own. The
# GDS is the sealed and filled one that the GDS step wrote beside that run's
# results folder, and the chain list is the one that its scan stitch wrote
# there. The views are checked against the report of the whole sign-off run
# whose constraints they carry, which make signoff writes to build/signoff:
# the base's 125 MHz grade, and the 2K's own configuration.
HANDOFF_DB      ?= $(FINAL_DB)
HANDOFF_GDS     ?= $(abspath $(FINAL_GDS))
HANDOFF_CHAINS  ?= $(abspath $(dir $(HANDOFF_DB))../../../..)/scan_chains.txt
HANDOFF_SIGNOFF ?= build/signoff/$(basename $(notdir $(or $(GRADE_CFG),$(SIGNOFF_CFG))))/report.json
HANDOFF_DIR     := $(BUILD)/handoff$(if $(PART),-$(PART))
HANDOFF_WORK    := $(HANDOFF_DIR)/work
HANDOFF_THREADS ?= 2
HANDOFF_TOOL   = $(OPENROAD_EXE) -threads $(HANDOFF_THREADS) -exit
HANDOFF_RULES   := $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

# CORNER LIBRARIES
# The kit has no fast SRAM view at -40 C, so the fast corner takes the one at
# -55 C, as the flow does.
HANDOFF_LIBS_slow_1p08V_125C := $(TIMING_SLOW_LIBS)
HANDOFF_LIBS_typ_1p20V_25C   := $(CELL_LIBS)/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(KIT_LIBS)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib $(call SRAM_LIB,typ_1p20V_25C)
HANDOFF_LIBS_fast_1p32V_m40C := $(TIMING_FAST_LIBS)

# CORNER PARASITICS
# One extraction with the platform's rules gives the nominal wires. The slow
# corner takes its capacitance 12% higher and the fast corner 12% lower, as
# the sign-off timing does with the same rules.
HANDOFF_CAP_slow_1p08V_125C := 1.12
HANDOFF_CAP_typ_1p20V_25C   := 1
HANDOFF_CAP_fast_1p32V_m40C := 0.88

PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
HANDOFF_LEFS := $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
  $(PLATFORM_LEF)/sg13g2_io.lef $(PLATFORM_LEF)/bondpad_70x70.lef \
  $(foreach macro,$(SRAM_MACROS),$(KIT_LIBS)/sg13g2_sram/lef/$(macro).lef)

# CONSTRAINTS
# The timing views are written from the functional constraints that the
# layout was built with. The base hands over the 117.5 MHz part's beside its
# 125 MHz grade's, and the 2K has the 117.5 MHz constraints alone.
ifeq ($(PART),2k)
HANDOFF_TITLE    := Speke-TSR-2K
HANDOFF_FUNC_SDC := constraints/func.sdc
HANDOFF_PART_SDC :=
HANDOFF_SDC_LIST  = $(TOP)_func.sdc "functional mode constraints, 117.5 MHz (constraints/func.sdc)"
else
HANDOFF_TITLE    := Speke-TSR
HANDOFF_FUNC_SDC := $(GRADE_SDC)
HANDOFF_PART_SDC := $(TOP)_func_117.sdc
HANDOFF_SDC_LIST  = $(TOP)_func.sdc "functional mode constraints, 125 MHz grade ($(GRADE_SDC))" \
  $(TOP)_func_117.sdc "functional mode constraints, 117.5 MHz part (constraints/func.sdc)"
endif

HANDOFF_FILES := $(TOP).gds $(TOP).lef $(TOP).v $(TOP).pg.v $(TOP)_scan.v $(TOP)_scan_chains.txt \
  $(TOP)_func.sdc $(HANDOFF_PART_SDC) $(TOP)_shift.sdc \
  $(foreach corner,$(HANDOFF_CORNERS),$(TOP)_$(corner).lib $(TOP)_$(corner).spef) README

.PHONY: handoff handoff-check handoff-check-test

# The timing views are written from the functional constraints without their
# driving cells, because a timing model counts a port's driving cell into
# every arc. Each corner has a session of its own, since with several corners
# loaded every view takes the slow corner's clock-to-output delays.
define handoff_timing_view
	TOP=$(TOP) CORNER=$(1) LIBS="$(HANDOFF_LIBS_$(1))" DATABASE=$(HANDOFF_DB) SDC=$(HANDOFF_WORK)/func_views.sdc \
	  NOMINAL_SPEF=$(HANDOFF_WORK)/nominal.spef CAP_SCALE=$(HANDOFF_CAP_$(1)) \
	  SPEF=$(HANDOFF_DIR)/$(TOP)_$(1).spef LIBERTY=$(HANDOFF_DIR)/$(TOP)_$(1).lib \
	  $(HANDOFF_TOOL) scripts/handoff_timing.tcl > $(HANDOFF_WORK)/timing_$(1).log 2>&1 \
	  || { tail -n 5 $(HANDOFF_WORK)/timing_$(1).log; exit 1; }
	@grep -E '^worst slack' $(HANDOFF_WORK)/timing_$(1).log | sed 's/^/$(1): /'

endef

handoff:
	@test -s $(HANDOFF_DB) || { echo "handoff: no database at $(HANDOFF_DB)"; exit 1; }
	@test -s $(HANDOFF_GDS) || { echo "handoff: no GDS at $(HANDOFF_GDS)"; exit 1; }
	@test $(HANDOFF_GDS) -nt $(HANDOFF_DB) || { echo "handoff: $(HANDOFF_GDS) is older than the database"; exit 1; }
	@test -s $(HANDOFF_CHAINS) || { echo "handoff: no scan chain list at $(HANDOFF_CHAINS)"; exit 1; }
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_WORK)
	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/$(TOP).gds
	cp $(HANDOFF_CHAINS) $(HANDOFF_DIR)/$(TOP)_scan_chains.txt
	ODB_FILE=$(HANDOFF_DB) NETLIST=$(HANDOFF_DIR)/$(TOP)_scan.v $(HANDOFF_TOOL) scripts/scan_netlist.tcl \
	  > $(HANDOFF_WORK)/scan_netlist.log 2>&1 || { tail -n 5 $(HANDOFF_WORK)/scan_netlist.log; exit 1; }
	cp $(HANDOFF_FUNC_SDC) $(HANDOFF_DIR)/$(TOP)_func.sdc
	$(if $(HANDOFF_PART_SDC),cp constraints/func.sdc $(HANDOFF_DIR)/$(HANDOFF_PART_SDC))
	cp constraints/shift.sdc $(HANDOFF_DIR)/$(TOP)_shift.sdc
	TOP=$(TOP) DATABASE=$(HANDOFF_DB) RC_RULES=$(HANDOFF_RULES) OUT=$(HANDOFF_DIR) WORK=$(HANDOFF_WORK) \
	  $(HANDOFF_TOOL) scripts/handoff_design.tcl > $(HANDOFF_WORK)/design.log 2>&1 \
	  || { tail -n 5 $(HANDOFF_WORK)/design.log; exit 1; }
	grep -v '^set_driving_cell' $(HANDOFF_FUNC_SDC) > $(HANDOFF_WORK)/func_views.sdc
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_timing_view,$(corner)))
	@rm -f $(HANDOFF_WORK)/nominal.spef
	@{ \
	  echo "$(HANDOFF_TITLE) hand-off views, from $(HANDOFF_DB)"; \
	  echo "checked against the sign-off report $(HANDOFF_SIGNOFF)"; \
	  echo ""; \
	  printf '%-32s %s\n' $(TOP).gds "layout with seal ring and metal fill" \
	    $(TOP).lef "abstract of the die" \
	    $(TOP).v "functional netlist" \
	    $(TOP).pg.v "functional netlist with supply connections" \
	    $(TOP)_scan.v "scan netlist, without bond pads and cells that have no signal pin" \
	    $(TOP)_scan_chains.txt "scan chains in shift order" \
	    $(HANDOFF_SDC_LIST) \
	    $(TOP)_shift.sdc "scan shift mode constraints (constraints/shift.sdc)" \
	    $(foreach corner,$(HANDOFF_CORNERS),$(TOP)_$(corner).lib "timing view at $(corner)" \
	    $(TOP)_$(corner).spef "parasitics at $(corner)"); \
	} > $(HANDOFF_DIR)/README
	$(MAKE) --no-print-directory handoff-check

# Every file must be there and not empty, the netlists must link, the SDC and
# SPEF files must read onto the netlist, the LEF, Liberty and GDS must read
# back in a session of their own with the netlist's ports, and the chain list
# must name the scan netlist's cells. Die size, port count and clock periods
# must equal the sign-off report's. HANDOFF_CHECK_DIR lets the damaged-view
# test check a copy.
HANDOFF_CHECK_DIR ?= $(HANDOFF_DIR)
HANDOFF_CHECK_WORK = $(HANDOFF_CHECK_DIR)/work
HANDOFF_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

# The 2K's GDS must also be the file that its report judged, by content, so
# that the views of a rebuilt layout fail against the report of an earlier
# one. The base keeps the check of its release, which compares figures alone.
HANDOFF_GDS_REPORT  = $(if $(PART),$(HANDOFF_SIGNOFF))

handoff-check:
	@mkdir -p $(HANDOFF_CHECK_WORK)
	@rm -f $(HANDOFF_CHECK_WORK)/ports.txt $(HANDOFF_CHECK_WORK)/signoff_figures.txt $(HANDOFF_CHECK_WORK)/summary.txt
	@tclsh scripts/handoff_signoff.tcl $(HANDOFF_SIGNOFF) $(HANDOFF_CHECK_WORK)/signoff_figures.txt $(TOP) \
	  > $(HANDOFF_CHECK_WORK)/check_signoff.log 2>&1; signoff_status=$$?; \
	touch $(HANDOFF_CHECK_WORK)/signoff_figures.txt; \
	TOP=$(TOP) OUT=$(HANDOFF_CHECK_DIR) WORK=$(HANDOFF_CHECK_WORK) LEFS="$(HANDOFF_LEFS)" LIBS="$(HANDOFF_LIBS_typ_1p20V_25C)" \
	  CORNERS="$(HANDOFF_CORNERS)" FIGURES=$(HANDOFF_CHECK_WORK)/signoff_figures.txt \
	  $(HANDOFF_TOOL) scripts/handoff_check_netlist.tcl > $(HANDOFF_CHECK_WORK)/check_netlist.log 2>&1; \
	netlist_status=$$?; \
	TOP=$(TOP) OUT=$(HANDOFF_CHECK_DIR) WORK=$(HANDOFF_CHECK_WORK) TECH_LEF=$(PLATFORM_LEF)/sg13g2_tech.lef \
	  CORNERS="$(HANDOFF_CORNERS)" FILES="$(HANDOFF_FILES)" FIGURES=$(HANDOFF_CHECK_WORK)/signoff_figures.txt \
	  $(HANDOFF_TOOL) scripts/handoff_check_views.tcl > $(HANDOFF_CHECK_WORK)/check_views.log 2>&1; \
	views_status=$$?; \
	touch $(HANDOFF_CHECK_WORK)/ports.txt; \
	$(HANDOFF_PYTHON) scripts/handoff_check_gds.py $(TOP) $(HANDOFF_CHECK_DIR)/$(TOP).gds \
	  $(HANDOFF_CHECK_WORK)/signoff_figures.txt $(HANDOFF_CHECK_WORK)/ports.txt $(HANDOFF_GDS_REPORT) \
	  > $(HANDOFF_CHECK_WORK)/check_gds.log 2>&1; gds_status=$$?; \
	tclsh scripts/scan_table.tcl $(HANDOFF_CHECK_DIR)/$(TOP)_scan_chains.txt $(HANDOFF_CHECK_DIR)/$(TOP)_scan.v \
	  $(HANDOFF_CHECK_WORK)/chains.txt $(HANDOFF_CHECK_WORK)/scan_probes.svh > $(HANDOFF_CHECK_WORK)/check_chains.log 2>&1; \
	chains_status=$$?; \
	if [ $$chains_status -eq 0 ]; then \
	  { echo "ok   scan: $$(grep -c . $(HANDOFF_CHECK_WORK)/chains.txt) chains with every cell in $(TOP)_scan.v"; \
	    echo "0 failures"; } >> $(HANDOFF_CHECK_WORK)/check_chains.log; \
	else \
	  { echo "FAIL scan: $$(head -n 1 $(HANDOFF_CHECK_WORK)/check_chains.log)"; \
	    echo "1 failures"; } >> $(HANDOFF_CHECK_WORK)/check_chains.log; \
	fi; \
	unread=0; for log in check_signoff check_netlist check_views check_gds check_chains; do \
	  grep -hE '^(ok|FAIL|note) ' $(HANDOFF_CHECK_WORK)/$$log.log >> $(HANDOFF_CHECK_WORK)/summary.txt; \
	  grep -qE '^[0-9]+ failures$$' $(HANDOFF_CHECK_WORK)/$$log.log || \
	    { echo "FAIL $$log: no result" >> $(HANDOFF_CHECK_WORK)/summary.txt; \
	      tail -n 5 $(HANDOFF_CHECK_WORK)/$$log.log >> $(HANDOFF_CHECK_WORK)/summary.txt; unread=1; }; \
	done; \
	cat $(HANDOFF_CHECK_WORK)/summary.txt; \
	if [ $$signoff_status -ne 0 ] || [ $$netlist_status -ne 0 ] || [ $$views_status -ne 0 ] || \
	   [ $$gds_status -ne 0 ] || [ $$chains_status -ne 0 ] || [ $$unread -ne 0 ]; then \
	  echo "handoff-check failed"; exit 1; fi; \
	echo "handoff-check passed"

# DAMAGED VIEWS
# Each case of tests/cases/handoff_bad is a copy of the views with one file
# damaged or removed, the sign-off report included, and handoff-check must
# fail on it with each message that the case lists. No such message may come
# from the check of the views as built, or the case would show nothing. Each
# level has its own list, since the messages name its files and die, and the
# 2K's adds a report that judged another GDS.
HANDOFF_BAD      := tests/cases/handoff_bad
HANDOFF_BAD_DIR  := $(HANDOFF_DIR)-bad
HANDOFF_EXPECTED := $(HANDOFF_BAD)/expected$(if $(PART),_$(PART))

handoff-check-test:
	@test -s $(HANDOFF_WORK)/summary.txt || { echo "handoff-check-test: no check of $(HANDOFF_DIR); run make handoff"; exit 1; }
	rm -rf $(HANDOFF_BAD_DIR)
	$(HANDOFF_PYTHON) $(HANDOFF_BAD)/damage.py $(TOP) $(HANDOFF_DIR) $(HANDOFF_SIGNOFF) $(HANDOFF_EXPECTED) $(HANDOFF_BAD_DIR)
	@status=0; cases=0; \
	while IFS='|' read -r case message; do \
	  [ -n "$$case" ] || continue; cases=$$((cases + 1)); \
	  log=$(HANDOFF_BAD_DIR)/$$case.log; \
	  if [ ! -f $$log ]; then \
	    $(MAKE) --no-print-directory handoff-check HANDOFF_CHECK_DIR=$(HANDOFF_BAD_DIR)/$$case \
	      HANDOFF_SIGNOFF=$(HANDOFF_BAD_DIR)/$$case/report.json < /dev/null > $$log 2>&1; \
	    echo $$? > $$log.code; \
	  fi; \
	  code=$$(cat $$log.code); \
	  if grep -qE "^FAIL $$message" $(HANDOFF_WORK)/summary.txt; then \
	    echo "FAIL $$case: the views as built fail with the same message"; status=1; \
	  elif [ $$code -eq 0 ]; then \
	    echo "FAIL $$case: handoff-check passed"; status=1; \
	  elif ! grep -qE "^FAIL $$message" $$log; then \
	    echo "FAIL $$case: handoff-check failed, but not with '$$message', see $$log"; status=1; \
	  else \
	    echo "ok   $$case: $$(grep -m 1 -E "^FAIL $$message" $$log)"; \
	  fi; \
	done < $(HANDOFF_EXPECTED); \
	if [ $$cases -eq 0 ]; then echo "handoff-check-test: no cases in $(HANDOFF_EXPECTED)"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "handoff-check-test failed"; exit 1; fi; \
	echo "handoff-check-test passed: handoff-check failed the damaged views with each of the $$cases messages"
