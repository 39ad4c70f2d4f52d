# POWER BREAKDOWN
# The routed layout's power run is broken down by unit and by kind. Clock
# gate and SRAM counts come from the workload run of the locked bench on the
# final netlist in Poppy, in four states with the kit's cell, pad and SRAM
# models, and with the probes of tests/power bound into every clock gate and
# SRAM. POWER_DIR names the power run's folder and POWER_RUN names it in the
# tables.
POWER_DIR      ?= $(BUILD)/power-base
POWER_NETLIST  ?= $(FLOW_RESULTS)/6_final.v
POWER_DEF      ?= $(POWER_NETLIST:.v=.def)
POWER_RUN      ?= power run $(notdir $(POWER_DIR))
POWER_OUT      ?= $(BUILD)/power-breakdown/breakdown.rst
POWER_SIM      := $(dir $(POWER_OUT))sim
POWER_COUNTS   := $(POWER_SIM)/workload.log
POWER_PROBES   := tests/power/power_probes.sv
POWER_LIBERTY  := $(foreach macro,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)

# The workload run on release 2.0's final netlist took 24 s on four threads,
# so a run that passes five minutes fails.
POWER_PERIOD_NS ?= 8.0
POWER_LIMIT    ?= 300
POWER_THREADS  ?= $(THREADS)
POWER_FLAGS    := --top $(BENCH_TOP) --timescale 1ns/1ps -nospecify -notimingchecks --seed 1 \
                  --threads $(POWER_THREADS) --build-threads $(POWER_THREADS)

POWER_SCRIPT   = python3 scripts/power_breakdown.py --report $(1)/report.json --instances $(1)/power/instances.tsv \
                   --netlist $(POWER_NETLIST) --def $(POWER_DEF) --counts $(POWER_COUNTS) \
                   --estimates doc/unit_estimates.csv --spares doc/spare_cells.csv --liberty $(POWER_LIBERTY) \
                   --clocks "$(CLOCK_PORTS)" --scope $(BENCH_TOP).dut

.PHONY: power-breakdown power-counts power-breakdown-test

# The run is redone when the content of its inputs changes.
POWER_INPUTS   = $(POWER_NETLIST) $(POWER_PROBES) $(BENCH_FILES) $(SCAN_MODELS)

power-counts:
	@mkdir -p $(POWER_SIM)
	@hash=$$(cat $(POWER_INPUTS) | sha256sum | cut -d' ' -f1) || exit 1; \
	if [ -f $(POWER_COUNTS) ] && [ "$$hash" = "$$(cat $(POWER_SIM)/inputs.sha 2>/dev/null)" ]; then \
	    echo "power counts: inputs unchanged"; exit 0; fi; \
	rm -f $(POWER_COUNTS) $(POWER_SIM)/inputs.sha; \
	printf '%s\n' $(SCAN_MODELS) $(POWER_NETLIST) $(BENCH_FILES) $(POWER_PROBES) > $(POWER_SIM)/files.f; \
	start=$$(date +%s.%N); \
	timeout $(POWER_LIMIT) $(SIMULATOR) sim -f $(POWER_SIM)/files.f $(POWER_FLAGS) \
	    +test=workload +period_ns=$(POWER_PERIOD_NS) > $(POWER_COUNTS).part 2>&1; code=$$?; \
	seconds=$$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }"); \
	if [ $$code -eq 124 ]; then echo "power counts: the workload run passed its limit of $(POWER_LIMIT) s, see $(POWER_COUNTS).part"; exit 1; fi; \
	if [ $$code -ne 0 ]; then echo "power counts: the workload run exited $$code, see $(POWER_COUNTS).part"; exit 1; fi; \
	mv $(POWER_COUNTS).part $(POWER_COUNTS); \
	echo $$hash > $(POWER_SIM)/inputs.sha; \
	echo "power counts: workload run on $(POWER_NETLIST) in $$seconds s"

power-breakdown: power-counts
	@mkdir -p $(dir $(POWER_OUT))
	$(call POWER_SCRIPT,$(POWER_DIR)) --run "$(POWER_RUN)" --out $(POWER_OUT) \
	    --gates $(dir $(POWER_OUT))clock_gates.csv

# Each line of the case list names a case, the options that replace the good
# inputs, and the message that must stop the script.
POWER_BAD      := tests/cases/power_bad
POWER_TEST     := $(BUILD)/power-breakdown/test

power-breakdown-test: power-counts
	@mkdir -p $(POWER_TEST)
	@cases=0; while IFS='|' read -r name options message; do \
	    case "$$name" in ''|'#'*) continue ;; esac; \
	    cases=$$((cases + 1)); \
	    if $(call POWER_SCRIPT,$(POWER_DIR)) --run test --out $(POWER_TEST)/$$name.rst \
	        --gates $(POWER_TEST)/$$name.csv $$options 2> $(POWER_TEST)/$$name.log > /dev/null; then \
	        echo "power-breakdown-test: FAIL, case $$name was accepted"; exit 1; fi; \
	    if ! grep -q -F -- "$$message" $(POWER_TEST)/$$name.log; then \
	        echo "power-breakdown-test: FAIL, case $$name stopped with: $$(cat $(POWER_TEST)/$$name.log)"; exit 1; fi; \
	    echo "power-breakdown-test: $$name rejected: $$(cat $(POWER_TEST)/$$name.log)"; \
	done < $(POWER_BAD)/cases; \
	echo "power-breakdown-test: $$cases bad inputs rejected"
