# Speke-TSR build. Tool commands live in the includes under tools/.
SHELL        := /bin/bash
BUILD        := build

# LEVELS
# Plain make builds the base level, speke_tsr. PART=2k builds the
# Speke-TSR-2K, speke_tsr_2k, a level of its own with its own design
# description, constraints, folders and flow settings. The top, the RTL list
# and the macros are read from the level's design description.
PART         ?=
ifeq ($(PART),)
DESIGN       := design.json
else ifeq ($(PART),2k)
DESIGN       := design_2k.json
else
$(error PART=$(PART) is not a level: leave it unset for speke_tsr, or give 2k)
endif

# GRADES
# One layout of the base serves both speed grades. It is built with the
# 125 MHz grade's constraints and signed off under each grade's
# configuration. The grade's functional constraints and design description
# are derived from the 117.5 MHz files by make grade-files, and
# grade-files-check fails when the committed copies differ from what the
# script writes. The 2K has no grade.
SIGNOFF_CFG   = signoff/$(TOP).toml
GRADE_CFG     = $(if $(PART),,signoff/$(TOP)_125.toml)
GRADE_SDC    := constraints/func_125.sdc
GRADE_DESIGN := design_125.json

.PHONY: all ci ci-signoff ci-equiv ci-layout signoff-design grade-files grade-files-check

all: place

-include tools/tools.mk
-include tools/sim.mk
-include flow/flow.mk
-include flow/route.mk
-include flow/handoff.mk
-include tools/scan.mk
-include tools/power.mk
-include tests/gates/gates.mk

grade-files:
	python3 scripts/grade_files.py constraints/func.sdc $(GRADE_SDC) design.json $(GRADE_DESIGN)

grade-files-check:
	@mkdir -p $(BUILD)/grade-files
	python3 scripts/grade_files.py constraints/func.sdc $(BUILD)/grade-files/func_125.sdc \
	  design.json $(BUILD)/grade-files/design_125.json
	@sed -i 's|$(BUILD)/grade-files/func_125.sdc|$(GRADE_SDC)|' $(BUILD)/grade-files/design_125.json
	diff -q $(BUILD)/grade-files/func_125.sdc $(GRADE_SDC)
	diff -q $(BUILD)/grade-files/design_125.json $(GRADE_DESIGN)
	@echo "grade-files-check: the grade's files match their sources"

# PARTS
# The 2K's chip top and design description are derived from the base's by
# make part-files, and part-files-check fails when the committed copies differ
# from what the script writes.
PART_TOP     := rtl/speke_tsr_2k.v
PART_DESIGN  := design_2k.json

.PHONY: part-files part-files-check

part-files:
	python3 scripts/part_files.py rtl/speke_tsr.v $(PART_TOP) design.json $(PART_DESIGN)

part-files-check:
	@mkdir -p $(BUILD)/part-files
	python3 scripts/part_files.py rtl/speke_tsr.v $(BUILD)/part-files/speke_tsr_2k.v \
	  design.json $(BUILD)/part-files/design_2k.json
	@sed -i 's|$(BUILD)/part-files/speke_tsr_2k.v|$(PART_TOP)|' $(BUILD)/part-files/design_2k.json
	diff -q $(BUILD)/part-files/speke_tsr_2k.v $(PART_TOP)
	diff -q $(BUILD)/part-files/design_2k.json $(PART_DESIGN)
	@echo "part-files-check: the 2K's files match their sources"

# SIGN-OFF
signoff-design:
	$(if $(GRADE_CFG),signoff run $(GRADE_CFG) --only lock$(comma)design$(comma)bench --out $(BUILD)/signoff-design-125)
	signoff run $(SIGNOFF_CFG) --only lock,design,bench --out $(BUILD)/signoff-design$(if $(PART),-$(PART))

# CI
# The netlist of the globally placed design carries the scan chains, and is
# proved equal to the RTL with scan_en held low.
CI_NETLIST := $(FLOW_BUILD)/global_placed.v

$(CI_NETLIST): global-place
	ODB_FILE=$(FLOW_RESULTS)/3_3_place_gp.odb NETLIST=$@ \
	    $(OPENROAD_EXE) -exit scripts/write_netlist.tcl > $(FLOW_BUILD)/global_placed_v.log

ci-equiv: $(CI_NETLIST)
	$(MAKE) --no-print-directory equiv-scan EQ_NETLIST=$(CI_NETLIST)

# The bench runs at each grade's period, and coverage and mutants at the
# grade's.
ci-signoff:
	$(if $(GRADE_CFG),signoff run $(GRADE_CFG) --only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants \
	  --out $(BUILD)/signoff-ci-125)
	signoff run $(SIGNOFF_CFG) --only lock,design,bench$(if $(PART),$(comma)coverage$(comma)mutants) \
	  --out $(BUILD)/signoff-ci$(if $(PART),-$(PART))

# The layout to its sealed and filled GDS, with the checks of the routed
# layout that need no sign-off run.
ifeq ($(PART),2k)
ci-layout: check-floorplan-final check-layers spare-check
else
ci-layout: check-floorplan-final check-floorplan-final-test check-layers-test spare-check spare-check-test
endif

# A step named 2k:TARGET makes TARGET for the 2K, and steps joined by + run
# side by side (scripts/ci_steps.sh). The base's checks against release 2.0
# run in make signoff; CI holds the RTL to release 2.1, which they proved
# equal to release 2.0.
CI_STEPS := grade-files-check+part-files-check ci-signoff+2k:ci-signoff ci-flow+2k:ci-flow \
            ci-equiv+2k:ci-equiv ci-early+2k:ci-early ci-layout+2k:ci-layout xcheck+2k:xcheck \
            mutant-pins+base-vs-2.1 mutant-pins-test+base-vs-2.1-test pins-vs-2.1 pins-vs-2.1-test

ci:
	scripts/ci_steps.sh $(CI_STEPS)

# SIZE
# Cells per unit from a flat synthesis netlist, against the plan's figures.
# UNIT_SYNTH may name another synthesis folder, UNIT_RUN names it in the table.
# Each level has its own estimates and table.
UNIT_SYNTH   ?= $(BUILD)/synth
UNIT_RUN     ?= synthesis in $(UNIT_SYNTH)
UNIT_FILES   := $(if $(PART),_$(PART))
UNIT_BAD     := tests/cases/unit_cells_bad
UNIT_TEST    := $(BUILD)/unit_cells
UNIT_CELLS   := python3 scripts/unit_cells.py

.PHONY: unit-cells unit-cells-test

unit-cells:
	$(UNIT_CELLS) --estimates doc/unit_estimates$(UNIT_FILES).csv --netlist $(UNIT_SYNTH)/$(TOP).v \
	    --summary $(UNIT_SYNTH)/summary.txt --top $(TOP) \
	    --run "$(UNIT_RUN)" --out doc/unit_cells$(UNIT_FILES).rst

# Each bad input must stop the count with its own message.
unit-cells-test:
	@mkdir -p $(UNIT_TEST)
	@if $(UNIT_CELLS) --estimates $(UNIT_BAD)/estimates.csv --netlist $(UNIT_SYNTH)/$(TOP).v \
	    --run test --out $(UNIT_TEST)/unmatched.rst 2> $(UNIT_TEST)/unmatched.log; then \
	    echo "FAIL: a unit that matches no cell was accepted"; exit 1; fi
	grep -q "units that match no cell: speke_tsr/u_core/u_crc$$" $(UNIT_TEST)/unmatched.log
	@if $(UNIT_CELLS) --estimates doc/unit_estimates.csv --netlist $(UNIT_BAD)/empty.v \
	    --run test --out $(UNIT_TEST)/empty.rst 2> $(UNIT_TEST)/empty.log; then \
	    echo "FAIL: a netlist without cells was accepted"; exit 1; fi
	grep -q "no logic cells in module $(TOP)" $(UNIT_TEST)/empty.log
	@if $(UNIT_CELLS) --estimates doc/unit_estimates.csv --netlist $(UNIT_SYNTH)/$(TOP).v \
	    --summary $(UNIT_BAD)/summary.txt \
	    --run test --out $(UNIT_TEST)/summary.rst 2> $(UNIT_TEST)/summary.log; then \
	    echo "FAIL: totals that differ from the summary were accepted"; exit 1; fi
	grep -q "the summary gives 44229 and 12158" $(UNIT_TEST)/summary.log
	@echo "unit-cells-test: 3 bad inputs rejected"
