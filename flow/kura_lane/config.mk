# Kura-TES lane synthesis settings

export DESIGN_NAME = kura_lane
export DESIGN_NICKNAME = kura_lane
export PLATFORM = asap7

# Repository and sources
export REPO_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(REPO_DIR)/rtl/tes_pkg.sv \
                       $(sort $(wildcard $(REPO_DIR)/rtl/lane_*.sv)) \
                       $(REPO_DIR)/rtl/tes_clock_gate.sv \
                       $(REPO_DIR)/rtl/tes_sync.sv \
                       $(REPO_DIR)/rtl/kura_lane.sv \
                       $(REPO_DIR)/rtl/macros/fakeram_256x64.sv
export SDC_FILE = $(REPO_DIR)/flow/constraints/kura_lane.sdc

# Bank macro as a black box
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export SYNTH_BLACKBOXES = fakeram_256x64

# Map for speed at SS
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1111
export SYNTH_HIERARCHICAL = 0
export PLACE_DENSITY = 0.65

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# ECO rounds after routing
export ECO_ROUNDS = 3
