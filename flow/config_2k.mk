# The 2K takes every setting of the base but its design and macros. Its
# outline is held by the make flow (FLOORPLAN_OUTLINE).
FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(FLOW_DIR)/config.mk

# DESIGN
export DESIGN_NAME = speke_tsr_2k
export DESIGN_NICKNAME = speke_tsr_2k

# MACROS
SRAMS = RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist \
  RM_IHPSG13_1P_256x48_c2_bm_bist

# PLACEMENT
export PRE_RESIZE_TCL = $(FLOW_DIR)/read_registers.tcl
