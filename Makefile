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

CI_STEPS := ci-signoff ci-flow ci-equiv ci-early xcheck

ci:
	scripts/ci_steps.sh $(CI_STEPS)
