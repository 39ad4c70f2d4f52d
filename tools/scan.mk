# SCAN SHIFT SIMULATION
# A netlist written from a layout database shifts a pattern through every
# chain of the stitch step's chain list, in Poppy in four states with the kit's
# cell, pad and SRAM models. SCAN_ODB names the database, or SCAN_NETLIST a
# netlist written already. By default the database is the furthest stage of
# the layout flow that is newer than the chain list, so that both come from
# one run.
SCAN_DIR      := $(BUILD)/scan-sim$(if $(PART),-$(PART))
SCAN_CHAINS   ?= $(FLOW_BUILD)/scan_chains.txt
SCAN_ODB      ?=
SCAN_NETLIST  ?=
SCAN_STAGES   := 6_final 4_cts 3_place
SCAN_SEED     ?= 1
SCAN_THREADS  ?= 2
SCAN_BAD_CHAIN ?= 3
SCAN_MODELS   := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                 $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                 $(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v \
                 $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                 $(foreach macro,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/verilog/$(macro).v)
SCAN_BENCH    := tb/scan/tsr_scan_tb.sv
SCAN_WRITE    = ODB_FILE=$(1) NETLIST=$(2)/netlist.v $(OPENROAD_EXE) -exit scripts/scan_netlist.tcl \
                  > $(2)/netlist.log 2>&1 || { tail -5 $(2)/netlist.log; exit 1; }

# scan_run DIR: the table, the probes and the simulation of DIR/netlist.v.
# The run passes only when the simulator exits 0 and its count line has every
# chain of the table and no failure. The bench instantiates the chip as
# speke_tsr, so another level's top, which has the same ports, is renamed in
# the netlist's copy.
define scan_run
	$(if $(filter-out speke_tsr,$(TOP)),sed -i 's/^module $(TOP) /module speke_tsr /' $(1)/netlist.v)
	tclsh scripts/scan_table.tcl $(1)/scan_chains.txt $(1)/netlist.v $(1)/chains.txt $(1)/scan_probes.svh
	@printf '%s\n' $(SCAN_MODELS) $(1)/netlist.v $(SCAN_BENCH) > $(1)/files.f
	@start=$$(date +%s); \
	$(SIMULATOR) sim -f $(1)/files.f +incdir+$(1) --top tsr_scan_tb -nospecify --timescale 1ns/1ps \
	    --seed $(SCAN_SEED) --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) --cache $(SCAN_DIR)/cache \
	    +chains=$(1)/chains.txt +seed=$(SCAN_SEED) > $(1)/run.log 2>&1; \
	code=$$?; seconds=$$(( $$(date +%s) - start )); \
	grep -E '^(chain |  [^ ]|byte clocks)' $(1)/run.log; \
	chains=$$(grep -c . $(1)/chains.txt); \
	count=$$(grep -E '^scan-sim: [0-9]+ passed, [0-9]+ failed$$' $(1)/run.log); \
	echo "$$code" > $(1)/exit_code; \
	echo "scan-sim: $(1) in $$seconds s, simulator exit $$code"; \
	if [ -z "$$count" ]; then \
	  grep -m5 -E 'error|fatal' $(1)/run.log; echo "scan-sim: 0 passed, $$chains failed"; \
	elif [ "$$count" != "scan-sim: $$chains passed, 0 failed" ] || [ $$code -ne 0 ]; then \
	  echo "$$count"; \
	else \
	  echo "$$count"; touch $(1)/passed; \
	fi
endef

.PHONY: scan-sim scan-sim-test

scan-sim:
	@rm -rf $(SCAN_DIR)/layout && mkdir -p $(SCAN_DIR)/layout
	@test -f $(SCAN_CHAINS) || { echo "scan-sim: no chain list $(SCAN_CHAINS)"; exit 1; }
	cp $(SCAN_CHAINS) $(SCAN_DIR)/layout/scan_chains.txt
	@if [ -n "$(SCAN_NETLIST)" ]; then \
	  cp $(SCAN_NETLIST) $(SCAN_DIR)/layout/netlist.v; echo "$(SCAN_NETLIST)" > $(SCAN_DIR)/layout/source; \
	else \
	  odb="$(SCAN_ODB)"; \
	  if [ -z "$$odb" ]; then \
	    for stage in $(SCAN_STAGES); do \
	      file=$(FLOW_RESULTS)/$$stage.odb; \
	      if [ -f $$file ] && [ $$file -nt $(SCAN_CHAINS) ]; then odb=$$file; break; fi; \
	    done; \
	  fi; \
	  if [ -z "$$odb" ] || [ ! -f "$$odb" ]; then \
	    echo "scan-sim: no layout database ($(SCAN_STAGES)) newer than $(SCAN_CHAINS)"; exit 1; fi; \
	  echo "scan-sim: netlist from $$odb"; echo "$$odb" > $(SCAN_DIR)/layout/source; \
	  $(call SCAN_WRITE,$$odb,$(SCAN_DIR)/layout); \
	fi
	$(call scan_run,$(SCAN_DIR)/layout)
	@test -f $(SCAN_DIR)/layout/passed

# The same database with one chain cut short by one flop, from
# tests/cases/scan_bad, must fail on that chain alone, at one cycle less than
# its length, while every other chain passes. A run of the good netlist with
# test_mode low must find the byte clock pins running.
scan-sim-test: scan-sim
	@rm -rf $(SCAN_DIR)/broken && mkdir -p $(SCAN_DIR)/broken
	@odb=$$(cat $(SCAN_DIR)/layout/source); \
	case "$$odb" in *.odb) ;; *) echo "scan-sim-test: needs a layout database, not $$odb"; exit 1;; esac; \
	cp $(SCAN_DIR)/layout/scan_chains.txt $(SCAN_DIR)/broken/scan_chains.txt; \
	ODB_IN=$$odb ODB_OUT=$(SCAN_DIR)/broken/broken.odb CHAINS=$(SCAN_DIR)/broken/scan_chains.txt \
	  CHAIN=$(SCAN_BAD_CHAIN) EXPECT=$(SCAN_DIR)/broken/expected \
	  $(OPENROAD_EXE) -exit tests/cases/scan_bad/damage.tcl > $(SCAN_DIR)/broken/damage.log 2>&1 \
	  || { tail -5 $(SCAN_DIR)/broken/damage.log; exit 1; }; \
	grep '^Broke chain' $(SCAN_DIR)/broken/damage.log; \
	$(call SCAN_WRITE,$(SCAN_DIR)/broken/broken.odb,$(SCAN_DIR)/broken)
	$(call scan_run,$(SCAN_DIR)/broken)
	@read chain delay < $(SCAN_DIR)/broken/expected; \
	log=$(SCAN_DIR)/broken/run.log; chains=$$(grep -c . $(SCAN_DIR)/broken/chains.txt); status=0; \
	if [ -f $(SCAN_DIR)/broken/passed ] || [ "$$(cat $(SCAN_DIR)/broken/exit_code)" = 0 ]; then \
	  echo "scan-sim-test: the broken netlist passed"; status=1; fi; \
	grep -q "^scan-sim: $$((chains - 1)) passed, 1 failed$$" $$log || { echo "scan-sim-test: not exactly one chain failed"; status=1; }; \
	grep -qE "^chain +$$chain .* FAIL$$" $$log || { echo "scan-sim-test: chain $$chain did not fail"; status=1; }; \
	grep -q "comes out after $$delay cycles instead of $$((delay + 1))" $$log || { echo "scan-sim-test: chain $$chain did not shift in $$delay cycles"; status=1; }; \
	if [ $$status -ne 0 ]; then echo "scan-sim-test: FAIL, see $$log"; exit 1; fi; \
	echo "scan-sim-test: PASS (chain $$chain, cut to $$delay flops, fails and every other chain passes)"
	@$(SIMULATOR) sim -f $(SCAN_DIR)/layout/files.f +incdir+$(SCAN_DIR)/layout --top tsr_scan_tb -nospecify \
	    --timescale 1ns/1ps --seed $(SCAN_SEED) --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) \
	    --cache $(SCAN_DIR)/cache +chains=$(SCAN_DIR)/layout/chains.txt +test_mode_low \
	    > $(SCAN_DIR)/test_mode_low.log 2>&1; code=$$?; \
	if [ $$code -eq 0 ] || ! grep -q '^byte clocks: not held low' $(SCAN_DIR)/test_mode_low.log; then \
	  echo "scan-sim-test: FAIL, the byte clocks were not caught with test_mode low, see $(SCAN_DIR)/test_mode_low.log"; exit 1; fi; \
	echo "scan-sim-test: PASS ($$(grep -m1 '^byte clocks' $(SCAN_DIR)/test_mode_low.log) with test_mode low)"
