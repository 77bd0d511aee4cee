# Hand-off reports

# Folders
# Every input is a final file with no rule, so a report never starts a stage.
HANDOFF_REPORTS = $(HANDOFF)/reports
REPORTS_WORK ?= $(BUILD)/handoff_reports
LANE_VIEWS_DIR ?= $(BUILD)/kura_lane/views
LANE_SDC ?= $(CURDIR)/flow/constraints/kura_lane.sdc

# One report session
report_session = $(call orfs,$(1)) run \
  WORK_HOME=$(REPORTS_WORK) \
  RESULTS_DIR=$(REPORTS_WORK) \
  LOG_DIR=$(REPORTS_WORK)/logs \
  REPORTS_DIR=$(REPORTS_WORK)/reports \
  OBJECTS_DIR=$(REPORTS_WORK)/objects \
  NUM_CORES=1 \
  RUN_SCRIPT=$(CURDIR)/$(2) \
  RUN_LOG_NAME_STEM=$(3) $(4)

# Timing report of one level, mode and corner (stem func_SS)
timing_session = $(call report_session,kura_tes,flow/scripts/timing_report.tcl,$(1)_timing_$(2),\
  OPENROAD_EXE=$$(command -v sta) \
  REPORT_LEVEL=$(1) \
  REPORT_MODE=$(word 1,$(subst _, ,$(2))) \
  SIGNOFF_CORNER=$(word 2,$(subst _, ,$(2))) \
  REPORT_FILE=$@ \
  SEQ_LIBERTY_DIR=$(SEQ_LIBERTY_DIR) \
  LANE_NETLIST=$(HIER_LANE)/6_final.v \
  LANE_SPEF=$(HIER_LANE)/6_final.spef \
  LANE_SDC=$(LANE_SDC) \
  LANE_VIEWS_DIR=$(LANE_VIEWS_DIR) \
  TOP_NETLIST=$(HIER_TOP)/6_final.v \
  TOP_SPEF=$(HIER_TOP)/6_final.spef \
  TOP_SDC=$(HIER_SDC))

timing_scripts = flow/scripts/timing_report.tcl flow/checks/flat_design.tcl flow/constraints/derate.tcl \
  flow/scripts/seq_liberty.tcl $(call seq_liberty_files,$(SEQ_LIBERTY_DIR))

$(HANDOFF_REPORTS)/kura_lane_timing_%.txt: $(HIER_LANE)/6_final.v $(HIER_LANE)/6_final.spef $(LANE_SDC) $(timing_scripts)
	$(call timing_session,kura_lane,$*)

$(HANDOFF_REPORTS)/kura_tes_timing_%.txt: $(HIER_TOP)/6_final.v $(HIER_TOP)/6_final.spef $(HIER_SDC) $(LANE_VIEWS_DIR)/kura_lane_SS.lib $(LANE_VIEWS_DIR)/kura_lane_FF.lib $(timing_scripts)
	$(call timing_session,kura_tes,$*)

$(HANDOFF_REPORTS)/hierarchy_timing_%.txt: $(FLAT_INPUTS) $(timing_scripts)
	$(call timing_session,hierarchy,$*)

# Clock wire by layer
# A failed check leaves its report under a .partial name.
clock_ports_kura_lane = gclk
clock_ports_kura_tes = gclk sclk

$(HANDOFF_REPORTS)/%_clock_layers.txt: $(STAGE_HOME)/%/6_final.odb flow/checks/clock_layers.tcl
	$(call report_session,$*,flow/checks/clock_layers.tcl,$*_clock_layers,\
	  RESULTS_DIR=$(STAGE_HOME)/$* \
	  CLOCK_LAYERS_DB=6_final.odb \
	  CLOCK_PORTS='$(clock_ports_$*)' \
	  CLOCK_LAYERS_REPORT=$@.partial)
	mv $@.partial $@

# Every report, two sessions at a time, long ones first
timing_reports = $(foreach level,hierarchy kura_tes kura_lane,\
  $(foreach session,func_SS shift_SS func_FF shift_FF,$(HANDOFF_REPORTS)/$(level)_timing_$(session).txt))
clock_layer_reports = $(HANDOFF_REPORTS)/kura_lane_clock_layers.txt $(HANDOFF_REPORTS)/kura_tes_clock_layers.txt

.PHONY: handoff-reports
handoff-reports:
	mkdir -p $(HANDOFF_REPORTS)
	$(MAKE) --no-print-directory -j2 $(timing_reports) $(clock_layer_reports)
