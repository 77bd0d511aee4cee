# Kura-TES build

# Paths and threads
FLOW_HOME ?= /opt/orfs/flow
BUILD := $(CURDIR)/build
NUM_CORES := 8
export REPO_DIR := $(CURDIR)

# Flops map to DFFHQN so that every one has a scan twin (SDFH)
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Run the stock flow for one design in its own build folder
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(BUILD)/$(1) \
  RESULTS_DIR=$(BUILD)/$(1) \
  LOG_DIR=$(BUILD)/$(1)/logs \
  REPORTS_DIR=$(BUILD)/$(1)/reports \
  OBJECTS_DIR=$(BUILD)/$(1)/objects \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(DONT_USE)' \
  SKIP_REPORT_METRICS=1

# Run one of the flow's own stages in the stock flow's environment
stage = $(call orfs,$(1)) run \
  RUN_SCRIPT=$(CURDIR)/flow/scripts/$(2).tcl \
  RUN_LOG_NAME_STEM=$(3)


# Clock tree, routing, finishing and scan simulation, on copies under build/route
include flow/make_stages.mk

.PHONY: lane lane-synth lane-floorplan lane-pdn lane-place lane-views lane-sizes
.PHONY: top top-synth top-floorplan top-pdn top-place
.PHONY: flow-check floorplan-check ci-flow clean-flow

# Lane stages
lane: lane-place lane-views

lane-synth: $(BUILD)/kura_lane/1_synth.odb

$(BUILD)/kura_lane/1_synth.odb: $(wildcard rtl/*.sv rtl/macros/*.sv) flow/kura_lane/config.mk flow/constraints/kura_lane.sdc
	$(call orfs,kura_lane) synth

lane-floorplan: $(BUILD)/kura_lane/2_floorplan.odb

$(BUILD)/kura_lane/2_floorplan.odb: $(BUILD)/kura_lane/1_synth.odb flow/scripts/floorplan.tcl flow/scripts/scan_swap.tcl flow/kura_lane/floorplan.tcl
	$(call stage,kura_lane,floorplan,2_floorplan)

lane-pdn: $(BUILD)/kura_lane/3_pdn.odb

$(BUILD)/kura_lane/3_pdn.odb: $(BUILD)/kura_lane/2_floorplan.odb flow/scripts/pdn.tcl flow/kura_lane/pdn.tcl
	$(call stage,kura_lane,pdn,3_pdn)

lane-place: $(BUILD)/kura_lane/4_place.odb

$(BUILD)/kura_lane/4_place.odb: $(BUILD)/kura_lane/3_pdn.odb flow/scripts/place.tcl
	$(call stage,kura_lane,place,4_place)

lane-views: $(BUILD)/kura_lane/views/kura_lane.lef

$(BUILD)/kura_lane/views/kura_lane.lef: $(BUILD)/kura_lane/4_place.odb flow/scripts/views.tcl
	for corner in SS TT FF; do \
	  SIGNOFF_CORNER=$$corner WRITE_VIEWS=1 $(call stage,kura_lane,views,5_views_$$corner) || exit 1; \
	done

# Lane size at one, two and three multiply-add units (make -j3 lane-sizes runs them together)
lane-sizes: $(BUILD)/kura_lane/fma1/1_synth.odb $(BUILD)/kura_lane/fma2/1_synth.odb $(BUILD)/kura_lane/fma3/1_synth.odb
	python3 flow/scripts/cell_counts.py $(BUILD)/kura_lane/fma1 $(BUILD)/kura_lane/fma2 $(BUILD)/kura_lane/fma3

$(BUILD)/kura_lane/fma%/1_synth.odb: $(wildcard rtl/*.sv rtl/macros/*.sv) flow/kura_lane/config.mk flow/constraints/kura_lane.sdc
	$(call orfs,kura_lane) synth \
	  WORK_HOME=$(BUILD)/kura_lane/fma$* \
	  RESULTS_DIR=$(BUILD)/kura_lane/fma$* \
	  LOG_DIR=$(BUILD)/kura_lane/fma$*/logs \
	  REPORTS_DIR=$(BUILD)/kura_lane/fma$*/reports \
	  OBJECTS_DIR=$(BUILD)/kura_lane/fma$*/objects \
	  VERILOG_TOP_PARAMS="NUM_FMA $*"

# Top stages
top: top-place

top-synth: $(BUILD)/kura_tes/1_synth.odb

$(BUILD)/kura_tes/1_synth.odb: $(wildcard rtl/*.sv rtl/macros/*.sv) flow/kura_tes/config.mk flow/constraints/kura_tes.sdc $(BUILD)/kura_lane/views/kura_lane.lef
	$(call orfs,kura_tes) synth

top-floorplan: $(BUILD)/kura_tes/2_floorplan.odb

$(BUILD)/kura_tes/2_floorplan.odb: $(BUILD)/kura_tes/1_synth.odb flow/scripts/floorplan.tcl flow/scripts/scan_swap.tcl flow/kura_tes/floorplan.tcl
	$(call stage,kura_tes,floorplan,2_floorplan)

top-pdn: $(BUILD)/kura_tes/3_pdn.odb

$(BUILD)/kura_tes/3_pdn.odb: $(BUILD)/kura_tes/2_floorplan.odb flow/scripts/pdn.tcl flow/kura_tes/pdn.tcl
	$(call stage,kura_tes,pdn,3_pdn)

top-place: $(BUILD)/kura_tes/4_place.odb

$(BUILD)/kura_tes/4_place.odb: $(BUILD)/kura_tes/3_pdn.odb flow/scripts/place.tcl
	$(call stage,kura_tes,place,4_place)

# Checks on a placed design, the lane unless CHECK_DESIGN names the top
CHECK_DESIGN ?= kura_lane

check = $(call orfs,$(1)) run \
  RUN_SCRIPT=$(CURDIR)/flow/checks/$(2).tcl \
  RUN_LOG_NAME_STEM=$(2)

floorplan-check: $(BUILD)/$(CHECK_DESIGN)/4_place.odb
	$(call check,$(CHECK_DESIGN),floorplan_check)

flow-check: $(BUILD)/$(CHECK_DESIGN)/4_place.odb
	$(call check,$(CHECK_DESIGN),flow_check)

ci-flow: lane-place flow-check floorplan-check

clean-flow:
	rm -rf $(BUILD)/kura_lane $(BUILD)/kura_tes

# Continuous integration
# The function checks run beside the flow, which takes both levels through placement.
.PHONY: ci ci-function ci-layout ci-early

ci: ci-model
	$(MAKE) --no-print-directory -j2 ci-function ci-layout
	$(MAKE) --no-print-directory ci-early

.PHONY: ci-model
ci-model:
	python3 model/test_model.py
	tb/four_state/run.sh

ci-function:
	signoff run signoff/kura_tes.toml --only lock,design,bench,mutants,coverage -j 6 --out $(BUILD)/signoff/ci_kura_tes
	signoff run signoff/kura_lane.toml --only lock,design,bench,mutants,coverage -j 6 --out $(BUILD)/signoff/ci_kura_lane

ci-layout:
	$(MAKE) --no-print-directory top
	$(MAKE) --no-print-directory flow-check floorplan-check
	$(MAKE) --no-print-directory flow-check floorplan-check CHECK_DESIGN=kura_tes

ci-early:
	signoff run signoff/kura_lane.toml --early $(BUILD)/kura_lane/4_place.odb --out $(BUILD)/signoff/ci_early_kura_lane
	signoff run signoff/kura_tes.toml --early $(BUILD)/kura_tes/4_place.odb --out $(BUILD)/signoff/ci_early_kura_tes
