# Kura-TES build

# Paths and threads
FLOW_HOME ?= /opt/orfs/flow
BUILD := $(CURDIR)/build
NUM_CORES := 8
export REPO_DIR := $(CURDIR)

# Scripts of the placement and tree stages' cell mirroring
mirror_scripts = flow/scripts/mirror_cells.tcl flow/scripts/mirror_session.tcl

# Flops map to DFFHQN so that every one has a scan twin (SDFH)
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Run the stock flow for one design
# Run it serially, since its synthesis rule makes two targets in one recipe and a parallel make
# runs Yosys twice into the same folder.
orfs = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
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


# Later stages under build/route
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

$(BUILD)/kura_lane/4_place.odb: $(BUILD)/kura_lane/3_pdn.odb flow/scripts/place.tcl $(mirror_scripts)
	$(call stage,kura_lane,place,4_place)

# Lane timing views and abstract
# LANE_VIEWS_FROM=place writes early views from the placed lane, so that CI can place the top
# without routing the lane.
LANE_VIEWS_FROM ?= route
ifeq ($(LANE_VIEWS_FROM),place)
lane_views_input := $(BUILD)/kura_lane/4_place.odb
lane_views_db := $(BUILD)/kura_lane/4_place.odb
lane_views_spef :=
else
lane_views_input := $(STAGE_HOME)/kura_lane/6_final.gds
lane_views_db := $(STAGE_HOME)/kura_lane/6_final.odb
lane_views_spef := $(STAGE_HOME)/kura_lane/6_final.spef
endif

# Lane clock pin slew at the top (run R20, probe Q10)
LANE_CLOCK_PIN_TRANSITION := SS 19 TT 14 FF 12

# Guards on the lane's output arcs (runs V2 and V5)
LANE_VIEWS_EARLY_GUARD := SS 3 TT 3 FF 3
LANE_VIEWS_LATE_GUARD := SS 0 TT 0 FF 6

lane-views: $(BUILD)/kura_lane/views/kura_lane.lef

$(BUILD)/kura_lane/views/kura_lane.lef: $(lane_views_input) flow/scripts/views.tcl flow/constraints/derate.tcl
	for corner in SS TT FF; do \
	  SIGNOFF_CORNER=$$corner WRITE_VIEWS=1 $(call route_stage,kura_lane,views,7_views_$$corner,VIEWS_DIR=$(BUILD)/kura_lane/views VIEWS_DB=$(lane_views_db) VIEWS_SPEF=$(lane_views_spef) VIEWS_CHECK_DERATES=1 VIEWS_CLOCK_TRANSITION='$(LANE_CLOCK_PIN_TRANSITION)' VIEWS_EARLY_GUARD='$(LANE_VIEWS_EARLY_GUARD)' VIEWS_LATE_GUARD='$(LANE_VIEWS_LATE_GUARD)') || exit 1; \
	done
	echo "$(LANE_VIEWS_FROM)" > $(BUILD)/kura_lane/views/source.txt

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

$(BUILD)/kura_tes/4_place.odb: $(BUILD)/kura_tes/3_pdn.odb flow/scripts/place.tcl $(mirror_scripts)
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
.PHONY: ci ci-function ci-layout ci-early ci-unit

ci: ci-model ci-unit
	$(MAKE) --no-print-directory -j2 ci-function ci-layout
	$(MAKE) --no-print-directory ci-early

.PHONY: ci-model
ci-model:
	python3 model/test_model.py
	tb/four_state/run.sh

# Lane testbench at one, two and three multiply-add units
# Sign-off's bench builds the package's single unit, so only this run reaches the phase offsets
# of the second and third units.
ci-unit:
	BUILD=$(BUILD)/lane tb/unit/lane/run.sh

ci-function:
	signoff run signoff/kura_tes.toml --only lock,design,bench,mutants,coverage -j 6 --out $(BUILD)/signoff/ci_kura_tes
	signoff run signoff/kura_lane.toml --only lock,design,bench,mutants,coverage -j 6 --out $(BUILD)/signoff/ci_kura_lane

ci-layout:
	$(MAKE) --no-print-directory top LANE_VIEWS_FROM=place
	$(MAKE) --no-print-directory flow-check floorplan-check
	$(MAKE) --no-print-directory flow-check floorplan-check CHECK_DESIGN=kura_tes

ci-early:
	signoff run signoff/kura_lane.toml --early $(BUILD)/kura_lane/4_place.odb --out $(BUILD)/signoff/ci_early_kura_lane
	signoff run signoff/kura_tes.toml --early $(BUILD)/kura_tes/4_place.odb --out $(BUILD)/signoff/ci_early_kura_tes

# Sign-off
# Every step runs even when an earlier one fails. The target fails if a step or a sub-make did,
# and signoff-summary fails on any expected status that is missing. The top's sign-off waits for
# the lane's, whose verdict on the same GDS it checks (run R11).
SIGNOFF_JOBS ?= 6
STATUS := $(BUILD)/status
SIGNOFF_RUNS := signoff_kura_lane signoff_kura_tes
OWN_CHECKS := four_state scan_sim clock_layers_kura_lane clock_layers_kura_tes \
  flow_check_kura_lane flow_check_kura_tes floorplan_check_kura_lane floorplan_check_kura_tes \
  flat_timing hier_clock lane_inputs slvt_share utilization_check electrical_kura_lane electrical_kura_tes
.PHONY: signoff signoff-lane signoff-top own-checks signoff-summary handoff

signoff:
	rm -rf $(STATUS)
	status=0; \
	$(MAKE) --no-print-directory -j2 signoff-lane top-final || status=1; \
	$(MAKE) --no-print-directory signoff-top || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	$(MAKE) --no-print-directory signoff-summary || status=1; \
	exit $$status

# Run one step and keep its exit status
status = mkdir -p $(STATUS) && { $(2); echo $$? > $(STATUS)/$(1); }

signoff-lane: $(STAGE_HOME)/kura_lane/6_final.gds
	$(call status,signoff_kura_lane,signoff run signoff/kura_lane.toml -j $(SIGNOFF_JOBS) --record --out $(BUILD)/signoff/kura_lane)

signoff-top: $(STAGE_HOME)/kura_tes/6_final.gds
	$(call status,signoff_kura_tes,signoff run signoff/kura_tes.toml -j $(SIGNOFF_JOBS) --record --out $(BUILD)/signoff/kura_tes)

own-checks: $(STAGE_HOME)/kura_lane/6_final.gds $(STAGE_HOME)/kura_tes/6_final.gds
	$(call status,four_state,tb/four_state/run.sh)
	$(call status,scan_sim,$(MAKE) --no-print-directory scan-sim)
	$(call status,clock_layers_kura_lane,$(MAKE) --no-print-directory lane-clock-layers)
	$(call status,clock_layers_kura_tes,$(MAKE) --no-print-directory top-clock-layers)
	$(call status,flow_check_kura_lane,$(MAKE) --no-print-directory flow-check)
	$(call status,flow_check_kura_tes,$(MAKE) --no-print-directory flow-check CHECK_DESIGN=kura_tes)
	$(call status,floorplan_check_kura_lane,$(MAKE) --no-print-directory floorplan-check)
	$(call status,floorplan_check_kura_tes,$(MAKE) --no-print-directory floorplan-check CHECK_DESIGN=kura_tes)
	$(call status,flat_timing,$(MAKE) --no-print-directory flat-timing)
	$(call status,hier_clock,$(MAKE) --no-print-directory hier-clock)
	$(call status,lane_inputs,$(MAKE) --no-print-directory lane-inputs)
	$(call status,slvt_share,$(MAKE) --no-print-directory slvt-share)
	$(call status,utilization_check,$(MAKE) --no-print-directory utilization-check)
	$(call status,electrical_kura_lane,$(MAKE) --no-print-directory electrical-lane)
	$(call status,electrical_kura_tes,$(MAKE) --no-print-directory electrical-top)

# SEQ Liberty for shift-mode timing
# A copy of each Vt of the level settings (ASAP7_USE_VT) at every corner, without the condition
# on the clock gates' GCLK arc, as sign-off reads them.
SEQ_LIBERTY_DIR ?= $(BUILD)/seq_liberty
seq_liberty_files = $(foreach vt,LVT RVT SLVT,$(foreach corner,SS TT FF,\
  $(1)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

.PHONY: seq-liberty
seq-liberty: $(call seq_liberty_files,$(SEQ_LIBERTY_DIR))

$(SEQ_LIBERTY_DIR)/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib flow/scripts/seq_liberty.py
	mkdir -p $(dir $@)
	python3 flow/scripts/seq_liberty.py $< $@

# Hierarchy checks on both levels' final databases
# Each file they read is a prerequisite, so a missing one stops make.
HIER_HOME ?= $(BUILD)/hier
HIER_LANE ?= $(STAGE_HOME)/kura_lane
HIER_TOP ?= $(STAGE_HOME)/kura_tes
HIER_SDC ?= $(CURDIR)/flow/constraints/kura_tes.sdc

hier_check = $(call orfs,kura_tes) run \
  WORK_HOME=$(HIER_HOME) \
  RESULTS_DIR=$(HIER_HOME) \
  LOG_DIR=$(HIER_HOME)/logs \
  REPORTS_DIR=$(HIER_HOME)/reports \
  OBJECTS_DIR=$(HIER_HOME)/objects \
  NUM_CORES=4 \
  LANE_NETLIST=$(HIER_LANE)/6_final.v \
  LANE_SPEF=$(HIER_LANE)/6_final.spef \
  LANE_DB=$(HIER_LANE)/6_final.odb \
  TOP_NETLIST=$(HIER_TOP)/6_final.v \
  TOP_SPEF=$(HIER_TOP)/6_final.spef \
  TOP_DB=$(HIER_TOP)/6_final.odb \
  TOP_SDC=$(HIER_SDC) \
  RUN_SCRIPT=$(CURDIR)/flow/checks/$(1) \
  RUN_LOG_NAME_STEM=$(2) $(3)

# Run a flat check at SS and FF on the SEQ copies, the second even when the first fails
hier_corners = status=0; for corner in SS FF; do \
  $(call hier_check,$(1).tcl,$(1)_$$corner,SIGNOFF_CORNER=$$corner OPENROAD_EXE=$$(command -v sta) SEQ_LIBERTY_DIR=$(SEQ_LIBERTY_DIR)) || status=1; \
  done; exit $$status

FLAT_INPUTS = $(HIER_LANE)/6_final.v $(HIER_LANE)/6_final.spef $(HIER_TOP)/6_final.v $(HIER_TOP)/6_final.spef $(HIER_SDC)

.PHONY: flat-timing hier-clock slvt-share utilization-check hier-checks lane-inputs

flat-timing: $(FLAT_INPUTS) $(call seq_liberty_files,$(SEQ_LIBERTY_DIR))
	$(call hier_corners,flat_timing)

hier-clock: $(FLAT_INPUTS) $(call seq_liberty_files,$(SEQ_LIBERTY_DIR))
	$(call hier_corners,hier_clock)

slvt-share: $(HIER_LANE)/6_final.odb $(HIER_TOP)/6_final.odb
	$(call hier_check,slvt_share.py,slvt_share)

utilization-check: $(HIER_LANE)/6_final.odb $(HIER_TOP)/6_final.odb
	$(call hier_check,utilization_check.tcl,utilization_check)

# Lane inputs, views against flat
# The views may overstate hold by no more than the top's repair adds at the lane pins. Both sides
# read the stock SEQ files, as the views are written from them.
lane-inputs: $(FLAT_INPUTS) $(BUILD)/kura_lane/views/kura_lane.lef
	status=0; for corner in SS FF; do for source in views flat; do \
	  $(call hier_check,lane_inputs.tcl,lane_inputs_$${source}_$$corner,SIGNOFF_CORNER=$$corner LANE_INPUTS_SOURCE=$$source OPENROAD_EXE=$$(command -v sta) SEQ_LIBERTY_DIR=) || status=1; \
	done; done; [ $$status = 0 ] && python3 flow/checks/lane_inputs_compare.py --reports $(HIER_HOME)/reports \
	  --margin $$(( $(LANE_PIN_HOLD_UNCERTAINTY) - 8 ))

# Clock to output of both levels, views against flat
# A view may read no output later than flat timing at its earliest, nor earlier at its latest. Both
# sides read the stock SEQ files, as the views are written from them.
VIEWS_LANE ?= $(BUILD)/kura_lane/views
VIEWS_TOP ?= $(BUILD)/handoff/kura_tes
VIEW_OUTPUTS_TOLERANCE ?= 0.5

.PHONY: view-outputs
view-outputs: $(FLAT_INPUTS) $(VIEWS_LANE)/kura_lane_SS.lib $(VIEWS_LANE)/kura_lane_FF.lib $(VIEWS_TOP)/kura_tes_SS.lib $(VIEWS_TOP)/kura_tes_FF.lib
	status=0; for corner in SS FF; do for source in views flat; do \
	  $(call hier_check,view_outputs.tcl,view_outputs_$${source}_$$corner,SIGNOFF_CORNER=$$corner VIEW_OUTPUTS_SOURCE=$$source LANE_VIEWS=$(VIEWS_LANE) TOP_VIEWS=$(VIEWS_TOP) OPENROAD_EXE=$$(command -v sta) SEQ_LIBERTY_DIR=) || status=1; \
	done; done; [ $$status = 0 ] && python3 flow/checks/view_outputs_compare.py --reports $(HIER_HOME)/reports \
	  --tolerance $(VIEW_OUTPUTS_TOLERANCE)

hier-checks: flat-timing hier-clock slvt-share utilization-check lane-inputs view-outputs

# Slew, capacitance and fanout of each level by mode and corner, one session each
# Each session reads the final netlist and SPEF with the level's SDC, as sign-off does, and the
# second level runs even when the first fails.
ELECTRICAL_HOME ?= $(BUILD)/electrical
electrical_session = $(call orfs,$(1)) run \
  WORK_HOME=$(ELECTRICAL_HOME) \
  RESULTS_DIR=$(ELECTRICAL_HOME)/$(1) \
  LOG_DIR=$(ELECTRICAL_HOME)/$(1)/logs \
  REPORTS_DIR=$(ELECTRICAL_HOME)/$(1)/reports \
  OBJECTS_DIR=$(ELECTRICAL_HOME)/$(1)/objects \
  OPENROAD_EXE=$$(command -v sta) \
  SEQ_LIBERTY_DIR=$(SEQ_LIBERTY_DIR) \
  SIGNOFF_MODE=$(2) \
  SIGNOFF_CORNER=$(3) \
  CHECK_NETLIST=$(STAGE_HOME)/$(1)/6_final.v \
  CHECK_SPEF=$(STAGE_HOME)/$(1)/6_final.spef \
  CHECK_SDC=$(CURDIR)/flow/constraints/$(1).sdc \
  RUN_SCRIPT=$(CURDIR)/flow/checks/electrical.tcl \
  RUN_LOG_NAME_STEM=electrical_$(2)_$(3)

electrical_level = status=0; for mode in func shift; do for corner in SS TT FF; do \
  $(call electrical_session,$(1),$$mode,$$corner) || status=1; \
  done; done; exit $$status

.PHONY: electrical electrical-lane electrical-top
electrical:
	status=0; \
	$(MAKE) --no-print-directory electrical-lane || status=1; \
	$(MAKE) --no-print-directory electrical-top || status=1; \
	exit $$status

electrical-lane: $(STAGE_HOME)/kura_lane/6_final.v $(STAGE_HOME)/kura_lane/6_final.spef flow/checks/electrical.tcl \
  $(call seq_liberty_files,$(SEQ_LIBERTY_DIR))
	$(call electrical_level,kura_lane)

electrical-top: $(STAGE_HOME)/kura_tes/6_final.v $(STAGE_HOME)/kura_tes/6_final.spef flow/checks/electrical.tcl \
  $(call seq_liberty_files,$(SEQ_LIBERTY_DIR)) $(BUILD)/kura_lane/views/kura_lane_TT.lib
	$(call electrical_level,kura_tes)

# Judge every expected status, and fail on a missing or unlisted one
signoff-summary:
	@failed=0; \
	for name in $(SIGNOFF_RUNS) $(OWN_CHECKS); do \
	  file=$(STATUS)/$$name; \
	  if [ ! -f $$file ]; then echo "signoff: $$name FAIL (no status)"; failed=1; continue; fi; \
	  code=$$(cat $$file); \
	  if [ "$$code" = 0 ]; then echo "signoff: $$name PASS"; else echo "signoff: $$name FAIL ($$code)"; failed=1; fi; \
	done; \
	for file in $(STATUS)/*; do \
	  [ -f "$$file" ] || continue; name=$$(basename $$file); \
	  case " $(SIGNOFF_RUNS) $(OWN_CHECKS) " in *" $$name "*) ;; *) echo "signoff: $$name FAIL (not expected)"; failed=1;; esac; \
	done; \
	exit $$failed

# Hand-off views
HANDOFF := $(BUILD)/handoff
include flow/handoff_sdc.mk

# The SDC read-back, the clock sinks and the views against flat timing need the copied netlists,
# SPEF and views, which make learns of only in a new run.
handoff: $(HANDOFF)/kura_lane/kura_lane.gds $(HANDOFF)/kura_tes/kura_tes.gds handoff-reports
	$(MAKE) --no-print-directory handoff-sdc handoff-clocks view-outputs

$(HANDOFF)/kura_lane/kura_lane.gds: $(BUILD)/kura_lane/views/kura_lane.lef
	mkdir -p $(dir $@)
	cp $(BUILD)/kura_lane/views/kura_lane.lef $(BUILD)/kura_lane/views/kura_lane_*.lib $(dir $@)
	cp $(STAGE_HOME)/kura_lane/6_final.v $(dir $@)/kura_lane.v
	cp $(STAGE_HOME)/kura_lane/6_final.spef $(dir $@)/kura_lane.spef
	cp $(STAGE_HOME)/kura_lane/6_final.sdc $(dir $@)/kura_lane.sdc
	cp $(STAGE_HOME)/kura_lane/6_final.gds $@

# Top clock port slew from the SDC's BUFx4 driver, and late guard on the top's output arcs
# (R22, run V5). The SS guard rose from 6 to 8 ps, since run R39's view read the latest out_*
# output 1.2 ps earlier than flat timing.
TOP_CLOCK_PORT_TRANSITION := SS {gclk 29 sclk 21} TT {gclk 19 sclk 14} FF {gclk 14 sclk 11}
TOP_VIEWS_LATE_GUARD := SS 8 TT 6 FF 15

$(HANDOFF)/kura_tes/kura_tes.gds: $(STAGE_HOME)/kura_tes/6_final.gds flow/scripts/views.tcl
	mkdir -p $(dir $@)
	for corner in SS TT FF; do \
	  SIGNOFF_CORNER=$$corner WRITE_VIEWS=1 $(call route_stage,kura_tes,views,7_views_$$corner,VIEWS_DIR=$(dir $@) VIEWS_DB=$(STAGE_HOME)/kura_tes/6_final.odb VIEWS_SPEF=$(STAGE_HOME)/kura_tes/6_final.spef VIEWS_CHECK_DERATES=1 VIEWS_CLOCK_TRANSITION='$(TOP_CLOCK_PORT_TRANSITION)' VIEWS_LATE_GUARD='$(TOP_VIEWS_LATE_GUARD)') || exit 1; \
	done
	cp $(STAGE_HOME)/kura_tes/6_final.v $(dir $@)/kura_tes.v
	cp $(STAGE_HOME)/kura_tes/6_final.spef $(dir $@)/kura_tes.spef
	cp $(STAGE_HOME)/kura_tes/6_final.sdc $(dir $@)/kura_tes.sdc
	cp $(STAGE_HOME)/kura_tes/6_final.gds $@

include flow/handoff_reports.mk
