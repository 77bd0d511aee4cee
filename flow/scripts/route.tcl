# Routing stages

# Libraries of both corners
source $::env(REPO_DIR)/flow/scripts/corners.tcl
set step $::env(ROUTE_STEP)

# Open the stage's input database
if {$step eq "global"} {
  read_db $::env(RESULTS_DIR)/4_cts.odb
} else {
  read_db $::env(RESULTS_DIR)/5_1_grt.odb
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# Routing layers
source $::env(REPO_DIR)/flow/scripts/routing_layers.tcl

if {$step eq "global"} {
  # Route globally
  pin_access
  global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion.rpt -verbose

  # Time the global route
  # Read the SDC again on the routed wires, so the port budgets' reference register is the one
  # nearest the mean arrival there.
  estimate_parasitics -global_routing
  read_sdc $::env(SDC_FILE)
  report_clock_arrivals 5_1_grt_routed
  report_corners 5_1_grt_routed

  # Repair on global-route parasitics
  # Release scan_en so the shift paths keep their hold margin, and leave its own paths untimed.
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
  # Let the incremental routes keep overflow, since the full route below settles it with its own
  # congestion iterations. The lane's hold buffers at the spine pins overflowed by three tracks
  # here and stopped the stage (run R26).
  repair_design -slew_margin 20 -cap_margin 20
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion_repair.rpt
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin 20 -repair_tns 100
  repair_hold -hold_margin 10
  # Repair slew again after hold where the level asks, since the top's hold buffers broke the
  # slew limit (run R5).
  if {[info exists ::env(GRT_REPAIR_AFTER_HOLD)] && $::env(GRT_REPAIR_AFTER_HOLD)} {
    repair_design -slew_margin 20 -cap_margin 20
  }
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion_timing.rpt
  set_case_analysis 0 [get_ports scan_en]
  check_placement -verbose

  # Route clock trunks first, if asked
  if {[info exists ::env(CLOCK_TRUNKS_FIRST)] && $::env(CLOCK_TRUNKS_FIRST)} {
    source $::env(REPO_DIR)/flow/scripts/clock_route.tcl
    global_route_trunks_first $::env(REPORTS_DIR)/5_1_congestion_trunks.rpt \
      -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion_final.rpt
  }

  # Save
  write_db $::env(RESULTS_DIR)/5_1_grt.odb

  # Judge the global route
  estimate_parasitics -global_routing
  report_clock_arrivals 5_1_grt
  report_corners 5_1_grt
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    -scenes SS > $::env(REPORTS_DIR)/5_1_grt_setup.txt
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    -scenes FF > $::env(REPORTS_DIR)/5_1_grt_hold.txt
} else {
  # Route in detail
  detailed_route \
    -output_drc $::env(REPORTS_DIR)/5_2_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log \
    -droute_end_iter 64 \
    -drc_report_iter_step 10 \
    -verbose 1

  # Repair antennas
  if {[repair_antennas]} {
    detailed_route \
      -output_drc $::env(REPORTS_DIR)/5_2_route_drc.rpt \
      -droute_end_iter 64 \
      -verbose 1
  }
  check_antennas -report_file $::env(REPORTS_DIR)/5_2_route_antennas.txt

  # Save
  write_db $::env(RESULTS_DIR)/5_2_route.odb

  # Count the router's markers
  set markers 0
  set report [open $::env(REPORTS_DIR)/5_2_route_drc.rpt]
  while {[gets $report line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $report
  puts "route: $markers detailed-route violations"
}
