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

# Placement
# Global placement starts from 1.0's cell positions (flow/power/seed_placement.tcl)
# instead of the middle of the core. 1.0's database before and after its
# global placement is the seed, so 1.2's placement needs 1.0's flow through
# global placement, not 1.1's database.
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/power/seed_placement.tcl
export PLACEMENT_SEED_NETLIST = $(PROJECT_DIR)/build/flow/results/ihp-sg13g2/pahrump_demod/base/3_2_place_iop.odb
export PLACEMENT_SEED = $(PROJECT_DIR)/build/flow/results/ihp-sg13g2/pahrump_demod/base/3_3_place_gp.odb

# Clock tree
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/power/clock_tree.tcl
