# CLOCK GATES AGAINST RELEASE 2.0
# Each unit that gained clock gates after release 2.0 is proved equal to the
# release's unit in every register and output, for all inputs, with scan_en
# held low. Each sg13g2_slgcp_1 is replaced by an enable of the registers it
# clocks (GATE or SCE), so the proof takes the gate as ideal: a clock edge
# passes exactly when the enable is high before it. That the latch settles in
# time is the clock gating check of sign-off, and the cell itself is the kit's.
# Registers and ports are paired by name. The induction holds from any state
# in which the paired signals are equal, and rst_n is free like every input.
GATES_RELEASE  := d349004
# The parser (tsr_cfg) left the list when it gained its command queue in
# release 3.0, and the section receiver (tsr_psi_rx) when it took the bytes
# before a pointer_field start into the open section, so neither is equal to
# release 2.0. The testbench's config and psi runs hold them.
GATES_UNITS    := tsr_out tsr_ingest tsr_psi_build
GATES_BUILD    := $(BUILD)/gates_vs_2.0
GATES_LIMIT    := 1200  # seconds for each proof
GATES_PARALLEL := 4

# Parameter sets, one proof each
GATES_PARAMS_tsr_out := OUTPUT=0 OUTPUT=1

# The Liberty files give only the pin directions of the kit's cells and macros.
GATES_KIT  := $(PDK_ROOT)/ihp-sg13g2/libs.ref
GATES_LIBS := $(GATES_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
              $(foreach size,512x64 512x32 256x32,$(GATES_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_typ_1p20V_25C.lib)

gates_jobs_of = $(foreach unit,$(1),$(if $($(2)_$(unit)),$(addprefix $(unit):,$($(2)_$(unit))),$(unit)))
gates_jobs = $(call gates_jobs_of,$(1),GATES_PARAMS)

GATES_PROVE = python3 tests/gates/prove_units.py --release $(GATES_RELEASE) --limit $(GATES_LIMIT) \
              $(addprefix --lib ,$(GATES_LIBS))

.PHONY: gates-vs-2.0 gates-vs-2.0-test

gates-vs-2.0:
	@$(GATES_PROVE) --rtl rtl --build $(GATES_BUILD) --parallel $(GATES_PARALLEL) \
	    --summary $(GATES_BUILD)/summary.txt $(call gates_jobs,$(GATES_UNITS))

# BAD GATES
# Each patch narrows or widens one gate enable of a finished unit. The proof
# of that unit must end with unproven points. A patch that does not apply, a
# tool error or a proof that passes fails the test.
GATES_BAD := $(sort $(wildcard tests/gates/bad/*.patch))

gates_patch_units = $(shell sed -n 's|^+++ b/rtl/\(.*\)\.v.*|\1|p' $(1))

define gates_bad_case
	@name=$(basename $(notdir $(1))); copy=$(GATES_BUILD)/bad/$$name; \
	rm -rf $$copy; mkdir -p $$copy; cp -r rtl $$copy/; \
	if ! patch -p1 --fuzz=0 --batch --forward -d $$copy < $(1) > $$copy/patch.log 2>&1; then \
	    echo "gates-vs-2.0-test: FAIL, $(1) does not apply to the current RTL, see $$copy/patch.log"; exit 1; fi; \
	$(GATES_PROVE) --rtl $$copy/rtl --build $$copy/build --parallel 2 \
	    $(call gates_jobs,$(call gates_patch_units,$(1))) > $$copy/result.txt 2>&1; code=$$?; \
	sed "s/^/$$name: /" $$copy/result.txt; \
	if [ $$code -eq 0 ] || grep -E '(PASS|FAIL)$$' $$copy/result.txt | grep -q -v 'points unproven'; then \
	    echo "gates-vs-2.0-test: FAIL, $$name was not refuted by the proof"; exit 1; fi
endef

define gates_newline


endef

gates-vs-2.0-test:
	@if [ -z "$(GATES_BAD)" ]; then echo "gates-vs-2.0-test: FAIL, no patch in tests/gates/bad"; exit 1; fi
	$(foreach patch,$(GATES_BAD),$(call gates_bad_case,$(patch))$(gates_newline))
	@echo "gates-vs-2.0-test: PASS, $(words $(GATES_BAD)) bad gate enables refuted"

# RELEASE 2.1 AT THE BASE PARAMETERS
# Each core unit, at the base part's sizes, is proved equal to release 2.1's
# unit in every register and output in the same way: clock gates as ideal
# enables on both sides, scan_en held low, registers and ports paired by
# name. A size that release 2.1's unit does not have is given to the current
# unit alone. The core's own proof keeps the units as boxes compared at their
# pins, so it covers the wiring between them, and a pin that only the current
# units have must be tied to a constant there.
BASE_RELEASE    := a5dc23b
BASE_SIZES      := FLOW_SETS=512,SLOTS=85
# Three units changed in release 3.0, so they are not proved against release
# 2.1: the parser (tsr_cfg, its command queue and load check), the section
# receiver (tsr_psi_rx, the bytes before a pointer_field start) and the
# scheduler (tsr_sched, its choice at a grant). They stay boxes in the core's
# proof, since their pins did not change.
BASE_CHANGED    := tsr_cfg tsr_psi_rx tsr_sched
BASE_BOXES      := tsr_in_port tsr_timebase tsr_ingest tsr_flow tsr_cfg tsr_psi_rx tsr_psi_build \
                   tsr_sched tsr_pbuf tsr_out
BASE_UNITS      := $(filter-out $(BASE_CHANGED),$(BASE_BOXES))
BASE_BUILD      := $(BUILD)/base_vs_2.1
BASE_LIMIT      := 1800  # seconds for each proof
BASE_PARALLEL   := 4

# The generate blocks that choose a memory wrapper by size add a level to
# the paths under them, which release 2.1 did not have.
BASE_SCOPES     := ways banks descriptors

BASE_PARAMS_tsr_out := OUTPUT=0 OUTPUT=1

BASE_PROVE = python3 tests/gates/prove_units.py --release $(BASE_RELEASE) --name "release 2.1" --check base-vs-2.1 \
             --no-expect-gates --limit $(BASE_LIMIT) $(addprefix --lib ,$(GATES_LIBS)) --sizes $(BASE_SIZES) \
             --boxes tsr_core=$(subst $(space),$(comma),$(strip $(BASE_BOXES))) \
             $(addprefix --strip-scope ,$(BASE_SCOPES))

base_jobs = $(call gates_jobs_of,$(1),BASE_PARAMS) tsr_core

.PHONY: base-vs-2.1 base-vs-2.1-test

base-vs-2.1:
	@$(BASE_PROVE) --rtl rtl --build $(BASE_BUILD) --parallel $(BASE_PARALLEL) \
	    --summary $(BASE_BUILD)/summary.txt $(call base_jobs,$(BASE_UNITS))

# BAD BASE CHANGES
# Each patch changes the base part's logic in one unit or in the core's
# wiring, and the proof of that unit must end with unproven points. A patch
# that does not apply, a tool error or a proof that passes fails the test.
BASE_BAD := $(sort $(wildcard tests/gates/bad_base/*.patch))

define base_bad_case
	@name=$(basename $(notdir $(1))); copy=$(BASE_BUILD)/bad/$$name; \
	rm -rf $$copy; mkdir -p $$copy; cp -r rtl $$copy/; \
	if ! patch -p1 --fuzz=0 --batch --forward -d $$copy < $(1) > $$copy/patch.log 2>&1; then \
	    echo "base-vs-2.1-test: FAIL, $(1) does not apply to the current RTL, see $$copy/patch.log"; exit 1; fi; \
	$(BASE_PROVE) --rtl $$copy/rtl --build $$copy/build --parallel 2 \
	    $(foreach unit,$(call gates_patch_units,$(1)),$(filter $(unit) $(unit):%,$(call base_jobs,$(BASE_UNITS)))) \
	    > $$copy/result.txt 2>&1; code=$$?; \
	sed "s/^/$$name: /" $$copy/result.txt; \
	if [ $$code -eq 0 ] || grep -E '(PASS|FAIL)$$' $$copy/result.txt | grep -q -v 'points unproven'; then \
	    echo "base-vs-2.1-test: FAIL, $$name was not refuted by the proof"; exit 1; fi
endef

base-vs-2.1-test:
	@if [ -z "$(BASE_BAD)" ]; then echo "base-vs-2.1-test: FAIL, no patch in tests/gates/bad_base"; exit 1; fi
	$(foreach patch,$(BASE_BAD),$(call base_bad_case,$(patch))$(gates_newline))
	@echo "base-vs-2.1-test: PASS, $(words $(BASE_BAD)) bad base changes refuted"
