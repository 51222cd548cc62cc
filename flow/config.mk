# Pahrump-DEMOD on IHP SG13G2 with OpenROAD-flow-scripts

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = pahrump_demod
export DESIGN_NICKNAME = pahrump_demod

export NUM_CORES = 8
export OR_SEED = 42

# Libraries
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
# Synthesis maps against the slow corner, where the block closes.
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/pahrump_demod.sdc
export ABC_CLOCK_PERIOD_IN_PS = 8333
export ABC_AREA = 1
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Floorplan
# The die is sized in flow/floorplan.tcl from the synthesized cell area.
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export IO_CONSTRAINTS = $(PROJECT_DIR)/flow/pins.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export MAKE_TRACKS = $(PROJECT_DIR)/flow/tracks.tcl
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/fastroute.tcl
export REMOVE_ABC_BUFFERS = 1
# Constant macro pins and the reset pins of registers without a reset share
# tie cells, eight pins to one, in flow/ties.tcl after global placement.
export SKIP_REPAIR_TIE_FANOUT = 1

# Placement
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/post_detail_place.tcl
# Setup is repaired to 0.1 ns of margin, and slew and capacitance to 30% and
# 25% under their limits: extraction gives long nets a tenth more wire
# capacitance than the estimates at the median and up to 2.5 times more in the
# worst tenth (runs/04_closure.rst).
export SETUP_SLACK_MARGIN = 0.1
export SLEW_MARGIN = 30
export CAP_MARGIN = 25
export HOLD_SLACK_MARGIN = 0.05

# Sign-off constraints, re-read once the clock tree is built
export PAHRUMP_SDC = $(SDC_FILE)

# Clock tree, routing and hand-off settings
include $(PROJECT_DIR)/flow/back_end.mk
