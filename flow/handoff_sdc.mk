# Hand-off SDC by mode and corner

# Folders and files
# make handoff lists this target last, so that a serial make has copied the hand-off netlists
# by then. LEVEL_MODE.sdc holds the SS figures and LEVEL_MODE_FF.sdc the FF ones.
HANDOFF_SDC_HOME ?= $(BUILD)/handoff_sdc
SDC_CHECK_DIR ?= $(HANDOFF)
readback_reports = $(foreach mode,func shift,$(foreach corner,SS FF, \
  $(HANDOFF_SDC_HOME)/$(1)/reports/readback_$(mode)_$(corner).txt))

# One session of a level
sdc_session = $(call orfs,$(1)) run \
  WORK_HOME=$(HANDOFF_SDC_HOME) \
  RESULTS_DIR=$(HANDOFF_SDC_HOME)/$(1) \
  LOG_DIR=$(HANDOFF_SDC_HOME)/$(1)/logs \
  REPORTS_DIR=$(HANDOFF_SDC_HOME)/$(1)/reports \
  OBJECTS_DIR=$(HANDOFF_SDC_HOME)/$(1)/objects \
  NUM_CORES=2 \
  SIGNOFF_MODE=$(2) \
  SIGNOFF_CORNER=$(3) \
  SEQ_LIBERTY_DIR=$(SEQ_LIBERTY_DIR) \
  RUN_SCRIPT=$(CURDIR)/flow/$(4) \
  RUN_LOG_NAME_STEM=$(5) $(6)

.PHONY: handoff-sdc
handoff-sdc: $(call readback_reports,kura_lane) $(call readback_reports,kura_tes) \
  $(HANDOFF)/constraints/derate.tcl $(HANDOFF)/constraints/limits.tcl \
  $(call seq_liberty_files,$(HANDOFF)/liberty)

# Derate and limit scripts, which the integrator sources
$(HANDOFF)/constraints/%.tcl: flow/constraints/%.tcl
	mkdir -p $(dir $@)
	cp $< $@

# Write one SDC from the routed level
# The FF rules have the shorter stem, so make takes them for the _FF names.
mode_sdc_inputs = $(STAGE_HOME)/$(1)/6_final.odb $(STAGE_HOME)/$(1)/6_final.spef \
  flow/constraints/$(1).sdc flow/constraints/limits.tcl flow/constraints/derate.tcl flow/scripts/mode_sdc.tcl \
  flow/scripts/seq_liberty.tcl $(call seq_liberty_files,$(SEQ_LIBERTY_DIR))
mode_sdc = $(call sdc_session,$(1),$(2),$(3),scripts/mode_sdc.tcl,mode_sdc_$(2)_$(3), \
  MODE_SDC=$(4) MODE_SDC_DB=$(STAGE_HOME)/$(1)/6_final.odb MODE_SDC_SPEF=$(STAGE_HOME)/$(1)/6_final.spef)

$(HANDOFF)/kura_lane/kura_lane_%.sdc: $(call mode_sdc_inputs,kura_lane)
	$(call mode_sdc,kura_lane,$*,SS,$@)

$(HANDOFF)/kura_lane/kura_lane_%_FF.sdc: $(call mode_sdc_inputs,kura_lane)
	$(call mode_sdc,kura_lane,$*,FF,$@)

$(HANDOFF)/kura_tes/kura_tes_%.sdc: $(call mode_sdc_inputs,kura_tes) $(BUILD)/kura_lane/views/kura_lane_SS.lib
	$(call mode_sdc,kura_tes,$*,SS,$@)

$(HANDOFF)/kura_tes/kura_tes_%_FF.sdc: $(call mode_sdc_inputs,kura_tes) $(BUILD)/kura_lane/views/kura_lane_FF.lib
	$(call mode_sdc,kura_tes,$*,FF,$@)

# Read one SDC back beside the level's own
# The hand-off SDC must meet the own SDC's slacks to 0.1 ps.
readback_inputs = $(HANDOFF)/$(1)/$(2).sdc $(HANDOFF)/constraints/derate.tcl \
  $(SDC_CHECK_DIR)/$(1)/$(1).v $(SDC_CHECK_DIR)/$(1)/$(1).spef flow/checks/handoff_sdc.tcl \
  flow/scripts/seq_liberty.tcl $(call seq_liberty_files,$(SEQ_LIBERTY_DIR))
readback = \
  $(call sdc_session,$(1),$(2),$(3),checks/handoff_sdc.tcl,own_sdc_$(2)_$(3), \
    CHECK_SDC=$(CURDIR)/flow/constraints/$(1).sdc CHECK_DERATES= CHECK_REFERENCE= \
    CHECK_REPORT=$(HANDOFF_SDC_HOME)/$(1)/reports/own_sdc_$(2)_$(3).txt $(5)) && \
  $(call sdc_session,$(1),$(2),$(3),checks/handoff_sdc.tcl,readback_$(2)_$(3), \
    CHECK_SDC=$(4) CHECK_DERATES=$(HANDOFF)/constraints/derate.tcl \
    CHECK_REFERENCE=$(HANDOFF_SDC_HOME)/$(1)/reports/own_sdc_$(2)_$(3).txt \
    CHECK_REPORT=$(HANDOFF_SDC_HOME)/$(1)/reports/readback_$(2)_$(3).txt $(5))
lane_check = CHECK_NETLIST=$(SDC_CHECK_DIR)/kura_lane/kura_lane.v CHECK_SPEF=$(SDC_CHECK_DIR)/kura_lane/kura_lane.spef
top_check = CHECK_NETLIST=$(SDC_CHECK_DIR)/kura_tes/kura_tes.v CHECK_SPEF=$(SDC_CHECK_DIR)/kura_tes/kura_tes.spef \
  LANE_VIEWS=$(SDC_CHECK_DIR)/kura_lane

$(HANDOFF_SDC_HOME)/kura_lane/reports/readback_%_SS.txt: $(call readback_inputs,kura_lane,kura_lane_%)
	$(call readback,kura_lane,$*,SS,$(HANDOFF)/kura_lane/kura_lane_$*.sdc,$(lane_check))

$(HANDOFF_SDC_HOME)/kura_lane/reports/readback_%_FF.txt: $(call readback_inputs,kura_lane,kura_lane_%_FF)
	$(call readback,kura_lane,$*,FF,$(HANDOFF)/kura_lane/kura_lane_$*_FF.sdc,$(lane_check))

$(HANDOFF_SDC_HOME)/kura_tes/reports/readback_%_SS.txt: $(call readback_inputs,kura_tes,kura_tes_%) \
  $(SDC_CHECK_DIR)/kura_lane/kura_lane_SS.lib $(SDC_CHECK_DIR)/kura_lane/kura_lane.lef
	$(call readback,kura_tes,$*,SS,$(HANDOFF)/kura_tes/kura_tes_$*.sdc,$(top_check))

$(HANDOFF_SDC_HOME)/kura_tes/reports/readback_%_FF.txt: $(call readback_inputs,kura_tes,kura_tes_%_FF) \
  $(SDC_CHECK_DIR)/kura_lane/kura_lane_FF.lib $(SDC_CHECK_DIR)/kura_lane/kura_lane.lef
	$(call readback,kura_tes,$*,FF,$(HANDOFF)/kura_tes/kura_tes_$*_FF.sdc,$(top_check))

# SEQ copies for the integrator
$(HANDOFF)/liberty/%.lib: $(SEQ_LIBERTY_DIR)/%.lib
	mkdir -p $(dir $@)
	cp $< $@

# Count the clock sinks of each hand-off SDC on the hand-off netlist and SPEF
# Every register must have a clock in both modes. The session reads the SEQ copies from the
# hand-off, as you would.
clock_sink_reports = $(foreach mode,func shift,$(foreach corner,SS FF, \
  $(HANDOFF_SDC_HOME)/$(1)/reports/clock_sinks_$(mode)_$(corner).txt))
clock_sink_inputs = $(HANDOFF)/$(1)/$(2).sdc $(HANDOFF)/constraints/derate.tcl \
  $(SDC_CHECK_DIR)/$(1)/$(1).v $(SDC_CHECK_DIR)/$(1)/$(1).spef flow/checks/handoff_clocks.tcl \
  flow/scripts/seq_liberty.tcl $(call seq_liberty_files,$(HANDOFF)/liberty)
clock_sinks = $(call sdc_session,$(1),$(2),$(3),checks/handoff_clocks.tcl,clock_sinks_$(2)_$(3), \
  OPENROAD_EXE=$$(command -v sta) SEQ_LIBERTY_DIR=$(HANDOFF)/liberty CHECK_SDC=$(4) \
  CHECK_DERATES=$(HANDOFF)/constraints/derate.tcl CHECK_REPORT=$@ $(5))

.PHONY: handoff-clocks
handoff-clocks: $(call clock_sink_reports,kura_lane) $(call clock_sink_reports,kura_tes)
	cat $^

$(HANDOFF_SDC_HOME)/kura_lane/reports/clock_sinks_%_SS.txt: $(call clock_sink_inputs,kura_lane,kura_lane_%)
	$(call clock_sinks,kura_lane,$*,SS,$(HANDOFF)/kura_lane/kura_lane_$*.sdc,$(lane_check))

$(HANDOFF_SDC_HOME)/kura_lane/reports/clock_sinks_%_FF.txt: $(call clock_sink_inputs,kura_lane,kura_lane_%_FF)
	$(call clock_sinks,kura_lane,$*,FF,$(HANDOFF)/kura_lane/kura_lane_$*_FF.sdc,$(lane_check))

$(HANDOFF_SDC_HOME)/kura_tes/reports/clock_sinks_%_SS.txt: $(call clock_sink_inputs,kura_tes,kura_tes_%) \
  $(SDC_CHECK_DIR)/kura_lane/kura_lane_SS.lib
	$(call clock_sinks,kura_tes,$*,SS,$(HANDOFF)/kura_tes/kura_tes_$*.sdc,$(top_check))

$(HANDOFF_SDC_HOME)/kura_tes/reports/clock_sinks_%_FF.txt: $(call clock_sink_inputs,kura_tes,kura_tes_%_FF) \
  $(SDC_CHECK_DIR)/kura_lane/kura_lane_FF.lib
	$(call clock_sinks,kura_tes,$*,FF,$(HANDOFF)/kura_tes/kura_tes_$*_FF.sdc,$(top_check))
