PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_DIR = $(PROJECT_ROOT)/flow
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# DESIGN
export DESIGN_NAME = speke_tsr
export DESIGN_NICKNAME = speke_tsr
export PLATFORM = ihp-sg13g2
export SYNTH_NETLIST ?= $(PROJECT_ROOT)/build/synth/speke_tsr.v
export SYNTH_NETLIST_FILES = $(SYNTH_NETLIST)
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/func.sdc

# MACROS
SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist \
  RM_IHPSG13_1P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export CORNERS = slow fast

# WIRE VALUES
# Estimates take the platform's wire values with each corner's capacitance
# scale (CORNER_CAP_SCALES, from the make command line).
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/corner_rc.tcl

# Pads as buffers would be picked by repair, and the lockup latch is placed by
# the scan script only.
export DONT_USE_CELLS = sg13g2_IOPad* sg13g2_dllrq_1

# FLOORPLAN
# The outline is set from the netlist's area by the floorplan hook.
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pads.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 40 40
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/keepouts.tcl
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export DONT_BUFFER_PORTS = 1

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS_FILE ?= $(PROJECT_ROOT)/build/flow/scan_chains.txt
# Spare clusters on a 175 um grid, with every row point within 150 um of one
# (Floorplan, Spare cells).
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/spares.tcl
export SPARE_PITCH_UM = 175
export SPARE_RADIUS_UM = 150
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1

# CLOCK TREE
include $(FLOW_DIR)/config_cts.mk

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
include $(FLOW_DIR)/config_route.mk
