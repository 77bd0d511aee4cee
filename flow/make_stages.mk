# Clock tree, routing and finishing stages

# Stage folders and threads
# Results depend on the thread count.
STAGE_HOME ?= $(BUILD)/route
STAGE_THREADS ?= 8

# Run one of these stages for one design in its stage folder
route_stage = $(call orfs,$(1)) run \
  RESULTS_DIR=$(STAGE_HOME)/$(1) \
  LOG_DIR=$(STAGE_HOME)/$(1)/logs \
  REPORTS_DIR=$(STAGE_HOME)/$(1)/reports \
  OBJECTS_DIR=$(STAGE_HOME)/$(1)/objects \
  STAGE_THREADS=$(STAGE_THREADS) \
  RUN_SCRIPT=$(CURDIR)/flow/scripts/$(2).tcl \
  RUN_LOG_NAME_STEM=$(3) $(4)

# Stream the final DEF to GDS
# The fake SRAMs have no layout and stay empty cells.
route_gds = $(call orfs,$(1)) do-gds \
  RESULTS_DIR=$(STAGE_HOME)/$(1) \
  LOG_DIR=$(STAGE_HOME)/$(1)/logs \
  REPORTS_DIR=$(STAGE_HOME)/$(1)/reports \
  OBJECTS_DIR=$(STAGE_HOME)/$(1)/objects \
  GDS_ALLOW_EMPTY='fake.*'

.PHONY: lane-cts lane-grt lane-route lane-eco lane-vt lane-final top-cts top-grt top-route top-eco top-vt top-final
.PHONY: lane-clock-layers top-clock-layers scan-sim top-gds

# Stream the top again
top-gds:
	$(call route_gds,kura_tes)

# Keep intermediate databases
.SECONDARY:

# Copy the placed database into the stage folder
$(STAGE_HOME)/%/4_place.odb: $(BUILD)/%/4_place.odb
	mkdir -p $(dir $@)/logs $(dir $@)/reports $(dir $@)/objects
	cp $< $@

# Clock tree
# The top's tree reads the lane's insertion delay at global route.
LANE_CLOCK_REPORT ?= $(STAGE_HOME)/kura_lane/reports/5_1_grt_clock.txt
$(STAGE_HOME)/kura_tes/4_cts.odb: $(STAGE_HOME)/kura_lane/5_1_grt.odb flow/scripts/clock_tree_procs.tcl

$(STAGE_HOME)/%/4_cts.odb: $(STAGE_HOME)/%/4_place.odb flow/%/stages.mk flow/scripts/corners.tcl flow/scripts/clock_upsize.tcl flow/scripts/cts.tcl flow/scripts/macro_gates.tcl flow/scripts/scan_stitch.tcl flow/%/cts.tcl $(mirror_scripts)
	$(call route_stage,$*,cts,4_cts,LANE_CLOCK_REPORT=$(LANE_CLOCK_REPORT) $(CLOCK_TREE_ARGS_$*))

# Global route
$(STAGE_HOME)/%/5_1_grt.odb: $(STAGE_HOME)/%/4_cts.odb flow/scripts/corners.tcl flow/scripts/routing_layers.tcl flow/scripts/route.tcl flow/scripts/clock_route.tcl
	$(call route_stage,$*,route,5_1_grt,ROUTE_STEP=global $(ROUTE_ARGS_$*))

# Detailed route and antenna repair
$(STAGE_HOME)/%/5_2_route.odb: $(STAGE_HOME)/%/5_1_grt.odb flow/scripts/corners.tcl flow/scripts/routing_layers.tcl flow/scripts/route.tcl
	$(call route_stage,$*,route,5_2_route,ROUTE_STEP=detailed)

# Three timing ECO rounds
# A round routes the level again, which can leave small slew misses for the next.
eco_scripts = flow/scripts/eco.tcl flow/scripts/corners.tcl flow/scripts/clock_upsize.tcl flow/scripts/routing_layers.tcl flow/scripts/clock_route.tcl
$(STAGE_HOME)/%/5_3_eco.odb: $(STAGE_HOME)/%/5_2_route.odb $(eco_scripts)
	$(call route_stage,$*,eco,5_3_eco,ECO_INPUT=5_2_route ECO_OUTPUT=5_3_eco $(ROUTE_ARGS_$*))

$(STAGE_HOME)/%/5_4_eco.odb: $(STAGE_HOME)/%/5_3_eco.odb $(eco_scripts)
	$(call route_stage,$*,eco,5_4_eco,ECO_INPUT=5_3_eco ECO_OUTPUT=5_4_eco $(ROUTE_ARGS_$*))

$(STAGE_HOME)/%/5_5_eco.odb: $(STAGE_HOME)/%/5_4_eco.odb $(eco_scripts)
	$(call route_stage,$*,eco,5_5_eco,ECO_INPUT=5_4_eco ECO_OUTPUT=5_5_eco $(ROUTE_ARGS_$*))

# Threshold-voltage swaps
# The finishing stage applies the list. A level without margins gets an empty one.
include flow/kura_lane/stages.mk flow/kura_tes/stages.mk
$(STAGE_HOME)/%/5_6_vt.txt: $(STAGE_HOME)/%/5_5_eco.odb flow/scripts/vt_eco.tcl flow/scripts/corners.tcl flow/%/stages.mk
	$(call route_stage,$*,vt_eco,5_6_vt,$(VT_ECO_ARGS_$*))

# Finish and stream to GDS
# Only the top reads the clock balance.
finish_scripts = flow/scripts/finish.tcl flow/scripts/corners.tcl flow/scripts/hold_eco.tcl flow/scripts/clock_balance_eco.tcl \
  flow/scripts/clock_slew_eco.tcl flow/scripts/signal_slew_eco.tcl flow/scripts/clock_tree_procs.tcl flow/scripts/routing_layers.tcl
$(STAGE_HOME)/%/6_final.gds: $(STAGE_HOME)/%/5_5_eco.odb $(STAGE_HOME)/%/5_6_vt.txt $(finish_scripts) flow/%/stages.mk
	$(call route_stage,$*,finish,6_final,$(FINISH_ARGS_$*))
	$(call route_gds,$*)

$(STAGE_HOME)/kura_tes/6_final.gds: flow/scripts/hold_eco.tcl flow/scripts/clock_balance_eco.tcl flow/scripts/clock_tree_procs.tcl flow/scripts/clock_slew_eco.tcl $(STAGE_HOME)/kura_lane/6_final.gds
$(STAGE_HOME)/kura_lane/6_final.gds: flow/scripts/hold_eco.tcl flow/scripts/clock_slew_eco.tcl

# Clock wire by layer
clock_layers = $(call orfs,$(1)) run \
  CLOCK_PORTS='$(3)' \
  RESULTS_DIR=$(STAGE_HOME)/$(1) \
  LOG_DIR=$(STAGE_HOME)/$(1)/logs \
  REPORTS_DIR=$(STAGE_HOME)/$(1)/reports \
  CLOCK_LAYERS_DB=$(2) \
  RUN_SCRIPT=$(CURDIR)/flow/checks/clock_layers.tcl \
  RUN_LOG_NAME_STEM=clock_layers

lane-cts: $(STAGE_HOME)/kura_lane/4_cts.odb
lane-grt: $(STAGE_HOME)/kura_lane/5_1_grt.odb
lane-route: $(STAGE_HOME)/kura_lane/5_2_route.odb
lane-eco: $(STAGE_HOME)/kura_lane/5_5_eco.odb
lane-vt: $(STAGE_HOME)/kura_lane/5_6_vt.txt
lane-final: $(STAGE_HOME)/kura_lane/6_final.gds
lane-clock-layers: $(STAGE_HOME)/kura_lane/6_final.gds
	$(call clock_layers,kura_lane,6_final.odb,gclk)

top-cts: $(STAGE_HOME)/kura_tes/4_cts.odb
top-grt: $(STAGE_HOME)/kura_tes/5_1_grt.odb
top-route: $(STAGE_HOME)/kura_tes/5_2_route.odb
top-eco: $(STAGE_HOME)/kura_tes/5_5_eco.odb
top-vt: $(STAGE_HOME)/kura_tes/5_6_vt.txt
top-final: $(STAGE_HOME)/kura_tes/6_final.gds
top-clock-layers: $(STAGE_HOME)/kura_tes/6_final.gds
	$(call clock_layers,kura_tes,6_final.odb,gclk sclk)

# Scan shift simulation
scan_reports = $(STAGE_HOME)/$(1)/reports/scan_chains.txt

scan-sim: $(STAGE_HOME)/kura_lane/6_final.gds $(STAGE_HOME)/kura_tes/6_final.gds
	python3 tb/scan/run_scan.py --design kura_lane \
	  --netlist $(STAGE_HOME)/kura_lane/6_final.v \
	  --chains $(call scan_reports,kura_lane) \
	  --build $(STAGE_HOME)/scan/kura_lane
	python3 tb/scan/run_scan.py --design kura_tes \
	  --netlist $(STAGE_HOME)/kura_tes/6_final.v \
	  --chains $(call scan_reports,kura_tes) \
	  --lane-netlist $(STAGE_HOME)/kura_lane/6_final.v \
	  --lane-chains $(call scan_reports,kura_lane) \
	  --build $(STAGE_HOME)/scan/kura_tes

# Layout pictures for the run records
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
picture_lefs = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef,$(subst $(eval) ,$(comma),$(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_*.lef) $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(BUILD)/kura_lane/views/kura_lane.lef)
comma := ,
.PHONY: pictures
PICTURE_HOME ?= runs

# The lane's magnified window sits at the west edge of bank 1, where the rows stop at the halo.
pictures: $(STAGE_HOME)/kura_lane/6_final.gds $(STAGE_HOME)/kura_tes/6_final.gds
	klayout -zz -r flow/pictures/layout_picture.py -rd def=$(STAGE_HOME)/kura_lane/6_final.def \
	  -rd lefs=$(picture_lefs) -rd layers=M1,M2,M3,M4,M5,M6 -rd detail=34,58,5 -rd width=1600 \
	  -rd out=$(PICTURE_HOME)/kura_lane_route.png
	klayout -zz -r flow/pictures/layout_picture.py -rd def=$(STAGE_HOME)/kura_tes/6_final.def \
	  -rd lefs=$(picture_lefs) -rd layers=M1,M2,M3,M4,M5,M6,M7 -rd width=1600 \
	  -rd out=$(PICTURE_HOME)/kura_tes_route.png
