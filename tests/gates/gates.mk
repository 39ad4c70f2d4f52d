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
GATES_UNITS    := tsr_psi_rx tsr_out tsr_ingest tsr_cfg tsr_psi_build
GATES_BUILD    := $(BUILD)/gates_vs_2.0
GATES_LIMIT    := 1200  # seconds for each proof
GATES_PARALLEL := 4

# Parameter sets, one proof each
GATES_PARAMS_tsr_out := OUTPUT=0 OUTPUT=1
GATES_PARAMS_tsr_cfg := QUEUES=16 QUEUES=32  # the core's value and the default

# The Liberty files give only the pin directions of the kit's cells and macros.
GATES_KIT  := $(PDK_ROOT)/ihp-sg13g2/libs.ref
GATES_LIBS := $(GATES_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
              $(foreach size,512x64 512x32 256x32,$(GATES_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_typ_1p20V_25C.lib)

gates_jobs = $(foreach unit,$(1),$(if $(GATES_PARAMS_$(unit)),$(addprefix $(unit):,$(GATES_PARAMS_$(unit))),$(unit)))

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
