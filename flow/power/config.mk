# Release 1.2: the patched RTL of 1.1 through a flow of its own, for lower power
#
# Settings are 1.0's (flow/config.mk) except where a line below changes
# them, each with its reason. Run as FLOW_VARIANT=power.

include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

# Synthesis
# The patched copy of the RTL, as 1.1's reference netlist is synthesized
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/build/eco/dither_reset/rtl/*.sv))

# Floorplan
# 1.1's die and core by their numbers. The sizing of flow/floorplan.tcl
# would give a different outline for a different cell area, and the chip
# keeps the block's outline, pins and supply straps.
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/power/floorplan.tcl

# Clock tree
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/power/clock_tree.tcl
