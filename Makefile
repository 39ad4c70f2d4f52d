# Speke-TSR build. Tool commands live in the includes under tools/.
SHELL        := /bin/bash
TOP          := speke_tsr
BUILD        := build
SIGNOFF_CFG  := signoff/$(TOP).toml

.PHONY: all ci ci-signoff ci-equiv signoff-design

all: place

-include tools/tools.mk
-include tools/sim.mk
-include flow/flow.mk
-include flow/route.mk
-include flow/handoff.mk
-include tools/scan.mk

# SIGN-OFF
signoff-design:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench --out $(BUILD)/signoff-design

# CI
# The netlist of the globally placed design carries the scan chains, and is
# proved equal to the RTL with scan_en held low.
CI_NETLIST := $(BUILD)/flow/global_placed.v

$(CI_NETLIST): global-place
	ODB_FILE=$(FLOW_RESULTS)/3_3_place_gp.odb NETLIST=$@ \
	    $(OPENROAD_EXE) -exit scripts/write_netlist.tcl > $(BUILD)/flow/global_placed_v.log

ci-equiv: $(CI_NETLIST)
	$(MAKE) --no-print-directory equiv-scan EQ_NETLIST=$(CI_NETLIST)

ci-signoff:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-ci

CI_STEPS := ci-signoff ci-flow ci-equiv ci-early xcheck mutant-pins mutant-pins-test

ci:
	scripts/ci_steps.sh $(CI_STEPS)

# SIZE
# Cells per unit from a flat synthesis netlist, against the plan's figures.
# UNIT_SYNTH may name another synthesis folder, UNIT_RUN names it in the table.
UNIT_SYNTH   ?= $(BUILD)/synth
UNIT_RUN     ?= synthesis in $(UNIT_SYNTH)
UNIT_BAD     := tests/cases/unit_cells_bad
UNIT_TEST    := $(BUILD)/unit_cells
UNIT_CELLS   := python3 scripts/unit_cells.py

.PHONY: unit-cells unit-cells-test

unit-cells:
	$(UNIT_CELLS) --estimates doc/unit_estimates.csv --netlist $(UNIT_SYNTH)/$(TOP).v \
	    --summary $(UNIT_SYNTH)/summary.txt \
	    --run "$(UNIT_RUN)" --out doc/unit_cells.rst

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
