# TOOLS
GATESYN      ?= gatesyn
OPENROAD_EXE ?= /usr/local/bin/laypnr
SIMULATOR    ?= poppy
EQCHECK      ?= eqcheck
export OPENROAD_EXE

# The level's top, macros and RTL list come from its design description.
DESIGN       ?= design.json
BUILD        ?= build
THREADS      ?= 4
design_list   = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["$(1)"]))')
TOP          := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN)"))["top"])')

KIT_REF      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MACROS  := $(call design_list,macros)
SLOW_LIBS    := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                $(KIT_REF)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                $(foreach macro,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

RTL_FILES    ?= $(call design_list,files)
CLOCK_PORTS  := core_clk ref_clk $(foreach k,0 1 2 3 4 5 6 7,in$(k)_clk)

.PHONY: synth equiv equiv-scan

# SYNTHESIS
# The base's layout netlist is synthesized against the 125 MHz grade's
# functional constraints, and both grades are signed off on it. The 2K has
# no grade and takes the 117.5 MHz constraints.
ifeq ($(PART),2k)
SYNTH_DIR    := $(BUILD)/synth-2k
SYNTH_SDC    := constraints/func.sdc
else
SYNTH_DIR    := $(BUILD)/synth-125
SYNTH_SDC    := constraints/func_125.sdc
endif
SYNTH_NET    := $(SYNTH_DIR)/$(TOP).v

synth: $(SYNTH_NET)

$(SYNTH_NET): tools/synth.tcl $(SYNTH_SDC) $(RTL_FILES) $(DESIGN)
	@mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	SYNTH_THREADS=$(THREADS) SYNTH_TOP=$(TOP) SYNTH_MACROS="$(SRAM_MACROS)" \
	    $(GATESYN) tools/synth.tcl $(SYNTH_DIR) $(SYNTH_SDC) $(RTL_FILES) 2> $(SYNTH_DIR)/synth.log
	@grep -E '^(ERROR|Note: \[(FLOW-040|PROOF-001)\])' $(SYNTH_DIR)/synth.log || true
	@cat $(SYNTH_DIR)/summary.txt

# EQUIVALENCE
# eqcheck refuses paths through a symbolic link and inputs in its working
# folder, so it runs in the real folder under build with its inputs copied one
# level down. EQ_NETLIST may name a later netlist. EQ_SCAN=1 holds scan_en low
# for one that carries the scan chains. Where the reference holds an unknown
# value (a read past the end of an array, say), any value of the netlist is
# accepted there, as the findings of the reference say it must be.
EQ_NETLIST   ?= $(SYNTH_NET)
EQ_STAGES    ?= $(SYNTH_DIR)/stages
EQ_SCAN      ?= 0
EQ_WALL_S    ?= 3600
EQ_DIR       := $(BUILD)/equiv$(if $(PART),-$(PART))
comma        := ,
space        := $(empty) $(empty)

equiv: $(EQ_NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	cp $(EQ_NETLIST) $(EQ_DIR)/in/netlist.v
	cp -r $(EQ_STAGES) $(EQ_DIR)/in/stages
	$(GATESYN) ref --top $(TOP) --all-boxes $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
	    -o $(EQ_DIR)/in/reference.v --findings $(EQ_DIR)/findings.txt $(RTL_FILES) 2> $(EQ_DIR)/reference.log
	{ \
	  echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(SLOW_LIBS)))]"; \
	  echo "mode: replace"; \
	  if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQ_DIR)/findings.txt; \
	  then echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma)$(space),$(CLOCK_PORTS))]"; \
	  echo "control_rule: off"; \
	  if [ "$(EQ_SCAN)" = 1 ]; then echo "constants: {scan_en: 0}"; fi; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQ_WALL_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; \
	} > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && $(EQCHECK) --config job.yaml

# SCAN NETLIST EQUIVALENCE
# With the scan chains in, scan_en must reach the flops as 0, so the pads are
# read from their buffer models in both designs instead of as boxes, whose
# outputs would be free. Supply pads are dropped and pad names lose their '/'.
EQ_PAD_MODELS := $(sort $(wildcard tb/models/sg13g2_IOPad*.v))
EQ_LOGIC_LIBS := $(filter-out %sg13g2_io_slow_1p08V_3p0V_125C.lib,$(SLOW_LIBS))
EQS_DIR       := $(BUILD)/equiv-scan$(if $(PART),-$(PART))

equiv-scan: $(EQ_NETLIST)
	rm -rf $(EQS_DIR)
	mkdir -p $(EQS_DIR)/in/pads
	python3 scripts/eq_prepare_netlist.py $(EQ_NETLIST) $(EQS_DIR)/in/netlist.v
	cp $(EQ_PAD_MODELS) $(EQS_DIR)/in/pads/
	$(GATESYN) ref --top $(TOP) --all-boxes $(foreach lib,$(EQ_LOGIC_LIBS),--lib $(lib)) \
	    -o $(EQS_DIR)/in/reference.v --findings $(EQS_DIR)/findings.txt $(RTL_FILES) $(EQ_PAD_MODELS) \
	    2> $(EQS_DIR)/reference.log
	{ \
	  echo "input_paths:"; \
	  echo "  - ['in/reference.v']"; \
	  echo "  - ['in/netlist.v', $(subst $(space),$(comma)$(space),$(foreach model,$(EQ_PAD_MODELS),'in/pads/$(notdir $(model))'))]"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(EQ_LOGIC_LIBS)))]"; \
	  echo "mode: replace"; \
	  if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQS_DIR)/findings.txt; \
	  then echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma)$(space),$(CLOCK_PORTS))]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQ_WALL_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; \
	} > $(EQS_DIR)/job.yaml
	cd $$(realpath $(EQS_DIR)) && $(EQCHECK) --config job.yaml
