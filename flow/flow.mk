# LAYOUT FLOW
# Each stage keeps the hash of its inputs in a stamp file and runs again only
# when that hash changes, whatever the files' dates.
FLOW_BUILD     := $(CURDIR)/build/flow
FLOW_RESULTS   := $(FLOW_BUILD)/results/ihp-sg13g2/speke_tsr/base
FLOW_NETLIST   ?= build/synth/speke_tsr.v
FLOW_SDC       ?= constraints/func.sdc
FLOW_THREADS   ?= 8
PLACED_DEF     := $(FLOW_BUILD)/placed.def
FLOORPLAN_DEF  := $(FLOW_BUILD)/floorplan.def
SCAN_CHAINS    := $(FLOW_BUILD)/scan_chains.txt
LAYOUT_PICTURE := doc/layout.png

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_BUILD) \
  SYNTH_NETLIST=$(abspath $(FLOW_NETLIST)) SDC_FILE=$(abspath $(FLOW_SDC)) \
  SCAN_CHAINS_FILE=$(SCAN_CHAINS) OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(FLOW_THREADS)

FLOORPLAN_INPUTS = $(FLOW_NETLIST) $(FLOW_SDC) flow/config.mk flow/pads.csv \
  flow/floorplan.tcl flow/pads.tcl flow/scan_swap.tcl flow/macros.tcl flow/keepouts.tcl \
  flow/rows.tcl flow/pdn.tcl flow/fastroute.tcl
PLACE_INPUTS = $(FLOW_BUILD)/floorplan.sha flow/scan_stitch.tcl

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

.PHONY: floorplan place layout-picture pads-doc check-floorplan check-floorplan-test

floorplan: $(FLOW_NETLIST)
	$(call run_if_changed,$(FLOW_BUILD)/floorplan.sha,$(FLOORPLAN_INPUTS),\
	  $(ORFS) do-yosys do-1_synth do-floorplan && \
	  ODB_FILE=$(FLOW_RESULTS)/2_floorplan.odb DEF_FILE=$(FLOORPLAN_DEF) \
	    $(OPENROAD_EXE) -exit $(FLOW_HOME)/scripts/write_def.tcl > $(FLOW_BUILD)/floorplan_def.log)

place: floorplan
	$(call run_if_changed,$(FLOW_BUILD)/place.sha,$(PLACE_INPUTS),\
	  $(ORFS) do-place && \
	  ODB_FILE=$(FLOW_RESULTS)/3_place.odb DEF_FILE=$(PLACED_DEF) \
	    $(OPENROAD_EXE) -exit $(FLOW_HOME)/scripts/write_def.tcl > $(FLOW_BUILD)/placed_def.log)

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
