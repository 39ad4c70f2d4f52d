# SIMULATION
# The bench runs in Verilator, built as sign-off builds it, and in Poppy in four
# states. Kit cells come from the models in tb/models, the SRAMs from the kit.
VERILATOR    ?= verilator
SIM_DIR      := $(BUILD)/tb$(if $(PART),-$(PART))
SIM_JOBS     ?= $(THREADS)
SRAM_MODELS  := $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(foreach macro,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/verilog/$(macro).v)
CELL_MODELS  := $(shell cat tb/models/cells.f)
BENCH_FILES  := $(shell python3 -c 'import glob, json; print(" ".join(sorted(f for p in json.load(open("$(DESIGN)"))["bench"]["files"] for f in glob.glob(p))))')
# The level's bench defines choose the part (TSR_2K for the 2K).
BENCH_DEFINES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["bench"].get("defines") or []))')
BENCH_TOP    := tsr_tb
SIM_FILES    := $(CELL_MODELS) $(RTL_FILES) $(SRAM_MODELS) $(BENCH_FILES)
# The 125 MHz grade's core period unless PERIOD_NS names another. GRADES pairs
# each sign-off configuration with its period, for the checks that run at both.
# The 2K has no grade and runs at 8.51 ns only.
ifeq ($(PART),2k)
PERIOD_NS    ?= 8.51
GRADES       := speke_tsr_2k:8.51
else
PERIOD_NS    ?= 8.0
GRADES       := speke_tsr_125:8.0 speke_tsr:8.51
endif
PERIOD_ARG    = +period_ns=$(PERIOD_NS)

# One line for each plusargs entry of the design description.
BENCH_RUNS   := python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN)"))["bench"]["plusargs"]))'

VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps --x-initial unique --x-assign unique \
                   -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
                   -DFUNCTIONAL -DUNIT_DELAY= $(addprefix -D,$(BENCH_DEFINES)) -j $(THREADS)
POPPY_FLAGS  := --top $(BENCH_TOP) --timescale 1ns/1ps -notimingchecks --seed 1 --cache $(SIM_DIR)/poppy/cache \
                $(addprefix -D,$(BENCH_DEFINES))

.PHONY: bench bench-verilator bench-poppy bench-negative xcheck xcheck-period

$(SIM_DIR)/files.f: $(SIM_FILES) $(DESIGN) tb/models/cells.f
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(SIM_FILES) > $@

$(SIM_DIR)/verilator/bench: $(SIM_DIR)/files.f
	@mkdir -p $(SIM_DIR)/verilator
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module $(BENCH_TOP) --Mdir $(SIM_DIR)/verilator/obj -o ../bench \
	    -MAKEFLAGS 'OPT_FAST=-O1 OPT_GLOBAL=-O1' -f $(SIM_DIR)/files.f > $(SIM_DIR)/verilator/build.log 2>&1 \
	    || { grep -m5 '%Error' $(SIM_DIR)/verilator/build.log; exit 1; }

# Every run's last line must be BENCH PASS. The error limit lets a failing run list all its errors.
bench-verilator: $(SIM_DIR)/verilator/bench
	@fail=0; while read -r args; do \
	    name=$$(echo $$args | tr -d '+' | tr ' ' ','); \
	    log=$(SIM_DIR)/verilator/run.$$name.log; \
	    start=$$(date +%s.%N); \
	    $(SIM_DIR)/verilator/bench +verilator+seed+1 +verilator+error+limit+1000 $$args $(PERIOD_ARG) > $$log 2>&1; \
	    seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	    last=$$(grep -v -E '^(- |FIGURE |\[|-Info)' $$log | grep -v '^ *$$' | tail -1); \
	    if [ "$$last" = "BENCH PASS" ]; then verdict=PASS; else verdict=FAIL; fail=1; fi; \
	    printf 'verilator %-22s %s %6.1f s  %s\n' "$$name" "$$verdict" "$$seconds" "$$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
	done < <($(BENCH_RUNS)); exit $$fail

bench-poppy: $(SIM_DIR)/files.f
	@mkdir -p $(SIM_DIR)/poppy
	@fail=0; while read -r args; do \
	    name=$$(echo $$args | tr -d '+' | tr ' ' ','); \
	    log=$(SIM_DIR)/poppy/run.$$name.log; \
	    start=$$(date +%s.%N); \
	    $(SIMULATOR) sim -f $(SIM_DIR)/files.f $(POPPY_FLAGS) $$args $(PERIOD_ARG) > $$log 2>&1; code=$$?; \
	    seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	    last=$$(grep -v -E 'warning:|^ *$$' $$log | tail -1); \
	    if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then verdict=PASS; else verdict=FAIL; fail=1; fi; \
	    printf 'poppy     %-22s %s %6.1f s  %s\n' "$$name" "$$verdict" "$$seconds" "$$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
	done < <($(BENCH_RUNS)); exit $$fail

bench:
	@status=0; $(MAKE) --no-print-directory bench-verilator || status=1; \
	$(MAKE) --no-print-directory bench-poppy || status=1; exit $$status

# FOUR-STATE CHECK
# No control output may be unknown after reset. The second run leaves the
# test_mode pin undriven, and the check must catch it.
xcheck:
	@for grade in $(GRADES); do \
	  echo "xcheck under $${grade%:*} at $${grade#*:} ns"; \
	  $(MAKE) --no-print-directory xcheck-period PERIOD_NS=$${grade#*:} || exit 1; \
	done

xcheck-period: $(SIM_DIR)/files.f
	@mkdir -p $(SIM_DIR)/xcheck/$(PERIOD_NS)
	@$(SIMULATOR) sim -f $(SIM_DIR)/files.f $(POPPY_FLAGS) +test=xcheck $(PERIOD_ARG) > $(SIM_DIR)/xcheck/$(PERIOD_NS)/run.log 2>&1; code=$$?; \
	grep -E '^four-state check' $(SIM_DIR)/xcheck/$(PERIOD_NS)/run.log; \
	if [ $$code -ne 0 ] || [ "$$(grep -v -E 'warning:|^ *$$' $(SIM_DIR)/xcheck/$(PERIOD_NS)/run.log | tail -1)" != "BENCH PASS" ]; then \
	    echo "xcheck: FAIL, see $(SIM_DIR)/xcheck/$(PERIOD_NS)/run.log"; exit 1; fi; \
	$(SIMULATOR) sim -f $(SIM_DIR)/files.f $(POPPY_FLAGS) +test=xcheck +float=test_mode $(PERIOD_ARG) > $(SIM_DIR)/xcheck/$(PERIOD_NS)/float.log 2>&1; code=$$?; \
	if [ $$code -eq 0 ] || ! grep -q 'control output unknown' $(SIM_DIR)/xcheck/$(PERIOD_NS)/float.log; then \
	    echo "xcheck: the run with test_mode undriven was not caught, see $(SIM_DIR)/xcheck/$(PERIOD_NS)/float.log"; exit 1; fi; \
	echo "xcheck: PASS (and the run with test_mode undriven fails: $$(grep -m1 -o 'control output unknown[^:]*' $(SIM_DIR)/xcheck/$(PERIOD_NS)/float.log))"

# BYTE PHASE CHECK ON A BAD INPUT
# At a 12 ns core period the pins change 6 ns after the byte clock edge, outside
# the 1.05 to 5.41 ns window, and the bench must fail.
bench-negative: $(SIM_DIR)/files.f
	@mkdir -p $(SIM_DIR)/negative
	@$(SIMULATOR) sim -f $(SIM_DIR)/files.f $(POPPY_FLAGS) +test=xcheck +period_ns=12 > $(SIM_DIR)/negative/phase.log 2>&1; code=$$?; \
	if [ $$code -eq 0 ] || ! grep -q 'pins changed' $(SIM_DIR)/negative/phase.log; then \
	    echo "bench-negative: the byte phase check missed the 12 ns period, see $(SIM_DIR)/negative/phase.log"; exit 1; fi; \
	echo "bench-negative: PASS ($$(grep -m1 -o 'outa pins changed [0-9.]* ns after the byte clock rising edge' $(SIM_DIR)/negative/phase.log))"

# MUTANT PIN TRACES
# Each patch named in tests/mutants/list makes one mutation in its own copy of
# the RTL. Every bench run of every copy logs the output pins, and each log must
# equal that of the same run of the unpatched copy. The simulator compiles each
# copy at every run, so a run needs no build folder beyond its copy. The 132
# runs of mutant-pins at 8.0 ns took 251 s in Poppy, on a machine with most
# cores busy.
MUTANT_DIR    = $(BUILD)/mutant_pins/$(PERIOD_NS)
MUTANT_LIST  := tests/mutants/list

# A run keeps about 1.8 cores busy, so three at a time stay within six cores.
# Runs take 2 to 6 s, and a run that passes its limit in seconds fails.
MUTANT_JOBS  ?= 3
MUTANT_LIMIT ?= 120
MUTANT_FLAGS := $(filter-out --cache $(SIM_DIR)/poppy/cache,$(POPPY_FLAGS)) --threads 1 --build-threads 1
MUTANT_RUNS  := $(shell $(BENCH_RUNS) | tr -d '+' | tr ' ' ',')

.PHONY: mutant-pins mutant-pins-period mutant-pins-test

# Builds each copy named in the shell variable copies under the folder $(1), then
# runs every bench run of every copy, $(MUTANT_JOBS) at a time. Each copy must
# already hold its RTL and files.f. $(2) names the check in its messages, and
# the shell variable start is left at the time the builds began.
define pin_trace_runs
build() { \
	    $(SIMULATOR) elab -f $(1)/$$1/files.f $(MUTANT_FLAGS) > $(1)/$$1/build.log 2>&1 \
	        || { echo "$(2): $$1 does not build, see $(1)/$$1/build.log"; return 1; }; \
	}; \
	run() { \
	    dir=$(1)/$$1; \
	    name=$$(echo $$2 | tr -d '+' | tr ' ' ','); \
	    start=$$(date +%s.%N); \
	    timeout $(MUTANT_LIMIT) $(SIMULATOR) sim -f $$dir/files.f $(MUTANT_FLAGS) $$2 $(PERIOD_ARG) +pinlog \
	        > $$dir/$$name.log 2>&1; \
	    code=$$?; \
	    sed -n 's/^PINS //p' $$dir/$$name.log > $$dir/$$name.pins; \
	    seconds=$$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }"); \
	    last=$$(grep -v -E 'warning:|^ *$$|^PINS ' $$dir/$$name.log | tail -1); \
	    printf 'exit %s\nseconds %s\nlast %s\n' "$$code" "$$seconds" "$$last" > $$dir/$$name.status; \
	}; \
	export -f build run; \
	start=$$(date +%s); \
	printf '%s\n' $$copies | xargs -P $(MUTANT_JOBS) -n 1 bash -c 'build "$$1"' _ || exit 1; \
	for args in $$($(BENCH_RUNS) | tr ' ' ','); do \
	    for copy in $$copies; do printf '%s\n%s\n' $$copy "$$(echo $$args | tr ',' ' ')"; done; \
	done | xargs -P $(MUTANT_JOBS) -d '\n' -n 2 bash -c 'run "$$1" "$$2"' _
endef

# $(1) is -v for the mutants that survive the sign-off draw, empty for those under caught/.
define mutant_pin_runs
	@copies="design $$(grep $(1) '^caught/' $(MUTANT_LIST) | awk '{ print $$1 }' | sed 's/\.patch$$//')"; \
	for copy in $$copies; do \
	    dir=$(MUTANT_DIR)/$$copy; \
	    rm -rf $$dir; \
	    mkdir -p $$dir; \
	    cp --parents $(RTL_FILES) $$dir/; \
	    if [ $$copy != design ] && ! patch -p1 -d $$dir --batch --forward --fuzz=0 < $(dir $(MUTANT_LIST))$$copy.patch > $$dir/patch.log 2>&1; then \
	        echo "mutant pins: $(dir $(MUTANT_LIST))$$copy.patch does not apply, see $$dir/patch.log"; exit 1; fi; \
	    printf '%s\n' $(CELL_MODELS) $(addprefix $$dir/,$(RTL_FILES)) $(SRAM_MODELS) $(BENCH_FILES) > $$dir/files.f; \
	done; \
	$(call pin_trace_runs,$(MUTANT_DIR),mutant pins); \
	echo "mutant pins: $$(echo $$copies | wc -w) copies built and run $(words $(MUTANT_RUNS)) times each in $$(( $$(date +%s) - start )) s, $(MUTANT_JOBS) at a time"
endef

MUTANT_COMPARE = python3 scripts/pin_trace_compare.py --folder $(MUTANT_DIR) --list $(MUTANT_LIST) --limit $(MUTANT_LIMIT) \
                 --runs $(MUTANT_RUNS) --mutants

# The survivors are compared at each grade's period.
mutant-pins:
	@for grade in $(GRADES); do \
	  echo "mutant pins under $${grade%:*} at $${grade#*:} ns"; \
	  $(MAKE) --no-print-directory mutant-pins-period PERIOD_NS=$${grade#*:} || exit 1; \
	done

mutant-pins-period:
	$(call mutant_pin_runs,-v)
	@$(MUTANT_COMPARE) $$(grep -v '^caught/' $(MUTANT_LIST) | awk '{ print $$1 }' | sed 's/\.patch$$//')

# The mutant under caught/ must differ or fail, and the design's own runs must pass.
mutant-pins-test:
	$(call mutant_pin_runs,)
	@$(MUTANT_COMPARE) $$(grep '^caught/' $(MUTANT_LIST) | awk '{ print $$1 }' | sed 's/\.patch$$//'); code=$$?; \
	if [ $$code -ne 1 ]; then echo "mutant-pins-test: FAIL, the caught mutant was not told apart (exit $$code)"; exit 1; fi; \
	echo "mutant-pins-test: PASS, the caught mutant differs from the design"

# RELEASE PIN TRACES
# Every bench run of the current RTL logs the output pins, and each log must
# equal, line for line, that of the same run of a release at the same core
# period: release 2.0 (make pins-vs-2.0) and release 2.1 (make pins-vs-2.1).
# The release's RTL is taken from git as its own design description lists
# it, so a file added or renamed since then does not break the check. Both
# run the base part's bench. The 24 runs of one period took 22 s in the
# simulator, and pins-vs-2.0 took 49 s.
PINS_RELEASE_2.0 := d349004
PINS_RELEASE_2.1 := a5dc23b
PINS_SHIFT       := tests/cases/pins_shift/stamp_delay.patch

# RUNS THAT DIFFER FROM A RELEASE
# Each entry RUN=PINS names a run whose pins must differ from the release's,
# in the listed pins only (all: in any pin), while the run passes. Release 3.0's
# parser no longer waits for the rate step of the command before, so a
# refused write or a CLEAR that waited behind another input's command in the
# releases now changes status_cfg a few cycles sooner. In the config run's
# eight-input flood the releases lose configuration words. The releases drop
# the packed sections of the psi run and send a later deadline in the quota
# run's BUDGET sweep, and fail both runs. The load check now starts only
# between rate steps and writes both outputs together, so status_alarm
# changes later after a command.
PINS_DIFFER      := test=config=all test=rate=status_cfg,status_alarm test=psi=all test=quota=all \
                    test=aborts=status_alarm

# The release (2.0 or 2.1) of the target being made
PINS_OF       ?= 2.0
PINS_DIR       = $(BUILD)/pins_vs_$(PINS_OF)/$(PERIOD_NS)
PINS_RELEASE   = $(PINS_RELEASE_$(PINS_OF))

# $(1) is the copy of the current RTL held to the release, and $(2) a patch
# applied to that copy, or empty.
define pins_release_runs
	@set -o pipefail; \
	copies="release_$(PINS_OF) $(1)"; \
	for copy in $$copies; do \
	    rm -rf $(PINS_DIR)/$$copy; \
	    mkdir -p $(PINS_DIR)/$$copy; \
	done; \
	release=$(PINS_DIR)/release_$(PINS_OF); \
	if [ -z '$(PINS_RELEASE)' ]; then \
	    echo "pins vs $(PINS_OF): FAIL, no commit is named for release $(PINS_OF)"; exit 1; fi; \
	if ! git cat-file -e '$(PINS_RELEASE)^{commit}' 2> /dev/null; then \
	    echo "pins vs $(PINS_OF): FAIL, release $(PINS_OF) (commit $(PINS_RELEASE)) is not in this repository"; exit 1; fi; \
	release_files=$$(git show $(PINS_RELEASE):design.json | python3 -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))'); \
	if [ $$? -ne 0 ] || [ -z "$$release_files" ]; then \
	    echo "pins vs $(PINS_OF): FAIL, no RTL list in the design description of $(PINS_RELEASE)"; exit 1; fi; \
	if ! git archive $(PINS_RELEASE) $$release_files | tar -x -C $$release; then \
	    echo "pins vs $(PINS_OF): FAIL, the RTL of $(PINS_RELEASE) cannot be taken from git"; exit 1; fi; \
	printf '%s\n' $(CELL_MODELS) $$(for file in $$release_files; do echo $$release/$$file; done) \
	    $(SRAM_MODELS) $(BENCH_FILES) > $$release/files.f; \
	dir=$(PINS_DIR)/$(1); \
	if ! cp --parents $(RTL_FILES) $$dir/; then \
	    echo "pins vs $(PINS_OF): FAIL, the current RTL cannot be copied"; exit 1; fi; \
	patch_file='$(2)'; \
	if [ -n "$$patch_file" ] && ! patch -p1 -d $$dir --batch --forward --fuzz=0 < $$patch_file > $$dir/patch.log 2>&1; then \
	    echo "pins vs $(PINS_OF): FAIL, $$patch_file does not apply to the current RTL, see $$dir/patch.log"; exit 1; fi; \
	printf '%s\n' $(CELL_MODELS) $(addprefix $$dir/,$(RTL_FILES)) $(SRAM_MODELS) $(BENCH_FILES) > $$dir/files.f; \
	$(call pin_trace_runs,$(PINS_DIR),pins vs $(PINS_OF)); \
	echo "pins vs $(PINS_OF): release_$(PINS_OF) and $(1) built and run $(words $(MUTANT_RUNS)) times each in $$(( $$(date +%s) - start )) s, $(MUTANT_JOBS) at a time"
endef

PINS_COMPARE = python3 scripts/pin_trace_compare.py --folder $(PINS_DIR) --reference release_$(PINS_OF) --limit $(MUTANT_LIMIT) \
               --runs $(MUTANT_RUNS) --summary "pins vs $(PINS_OF) at $(PERIOD_NS) ns" \
               $(addprefix --differs ,$(PINS_DIFFER)) --copies

.PHONY: pins-vs-2.0 pins-vs-2.0-test pins-vs-2.1 pins-vs-2.1-test pins-vs-period pins-vs-test-period

# Both periods are always run, so that one report covers both grades.
pins-vs-2.0 pins-vs-2.1:
	@status=0; for grade in $(GRADES); do \
	  echo "pins vs $(@:pins-vs-%=%) under $${grade%:*} at $${grade#*:} ns"; \
	  $(MAKE) --no-print-directory pins-vs-period PINS_OF=$(@:pins-vs-%=%) PERIOD_NS=$${grade#*:} || status=1; \
	done; exit $$status

pins-vs-period:
	$(call pins_release_runs,current,)
	@$(PINS_COMPARE) current

# The patch delays every arrival stamp by one core cycle. That moves a PCR by
# about 0.23 ticks at 8.51 ns, which the bench's bound of 2 ticks lets pass, so
# the pins must show it at both periods. A run that fails without a difference
# in its pins does not count.
pins-vs-2.0-test pins-vs-2.1-test:
	@status=0; for grade in $(GRADES); do \
	  echo "pins vs $(@:pins-vs-%-test=%) test under $${grade%:*} at $${grade#*:} ns"; \
	  $(MAKE) --no-print-directory pins-vs-test-period PINS_OF=$(@:pins-vs-%-test=%) PERIOD_NS=$${grade#*:} || status=1; \
	done; exit $$status

pins-vs-test-period:
	$(call pins_release_runs,pins_shift,$(PINS_SHIFT))
	@$(PINS_COMPARE) pins_shift > $(PINS_DIR)/pins_shift.compare; code=$$?; \
	cat $(PINS_DIR)/pins_shift.compare; \
	differ=$$(grep -c '^pins_shift .* FAIL: differs' $(PINS_DIR)/pins_shift.compare); \
	passed=$$(grep -l -x 'last BENCH PASS' $(PINS_DIR)/pins_shift/*.status | xargs -r grep -l -x 'exit 0' | wc -l); \
	if [ $$code -ne 1 ] || [ $$differ -eq 0 ]; then \
	    echo "pins-vs-$(PINS_OF)-test: FAIL at $(PERIOD_NS) ns, the shifted arrival stamp was not told apart (exit $$code)"; exit 1; fi; \
	echo "pins-vs-$(PINS_OF)-test: PASS at $(PERIOD_NS) ns, the pins differ in $$differ of $(words $(MUTANT_RUNS)) runs, and the bench passes in $$passed of $(words $(MUTANT_RUNS)) runs under the shift"
