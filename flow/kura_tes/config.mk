# Kura-TES top synthesis settings

export DESIGN_NAME = kura_tes
export DESIGN_NICKNAME = kura_tes
export PLATFORM = asap7

# Repository and sources
# The lane is a hard block, read from its views.
export REPO_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export LANE_VIEWS = $(REPO_DIR)/build/kura_lane/views
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(REPO_DIR)/rtl/tes_pkg.sv \
                       $(filter-out %/tes_pkg.sv,$(sort $(wildcard $(REPO_DIR)/rtl/tes_*.sv))) \
                       $(REPO_DIR)/rtl/kura_tes.sv \
                       $(REPO_DIR)/rtl/macros/fakeregfile_64x64.sv \
                       $(REPO_DIR)/rtl/macros/fakeram7_64x256.sv \
                       $(REPO_DIR)/rtl/macros/fakeram_256x128.sv
export SDC_FILE = $(REPO_DIR)/flow/constraints/kura_tes.sdc

# Macros and lanes as black boxes, from their own views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(LANE_VIEWS)/kura_lane.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(LANE_VIEWS)/kura_lane_SS.lib
export SYNTH_BLACKBOXES = kura_lane fakeregfile_64x64 fakeram7_64x256 fakeram_256x128
export GDS_ALLOW_EMPTY = fake.*
export ADDITIONAL_GDS = $(REPO_DIR)/build/route/kura_lane/6_final.gds

# Map for speed at the slow corner
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 909
export SYNTH_HIERARCHICAL = 0
export PLACE_DENSITY = 0.65

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Slew repair again after hold at global route (run R5)
export GRT_REPAIR_AFTER_HOLD = 1

# Timing ECO rounds after the detailed route
# None, since a round routes the whole top again (run R4).
export ECO_ROUNDS = 0
