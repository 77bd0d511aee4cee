# Routing stages

# Libraries of both corners
source $::env(PLATFORM_TCL)
define_corners SS FF
foreach lib_file [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner SS $lib_file
}
foreach lib_file $::env(BC_NLDM_LIB_FILES) {
  read_liberty -corner FF $lib_file
}

# Take a hardened block's fast view where it has one
foreach lib_file $::env(ADDITIONAL_LIBS) {
  set fast_file [string map {_SS.lib _FF.lib} $lib_file]
  if {![file exists $fast_file]} {
    set fast_file $lib_file
  }
  read_liberty -corner FF $fast_file
}
set_thread_count $::env(STAGE_THREADS)
set step $::env(ROUTE_STEP)

# Open the tree or the global route, with the built tree's constraints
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

# Report slack and design rules at each corner
proc report_corners {stage} {
  set file [open $::env(REPORTS_DIR)/${stage}_timing.txt w]
  foreach corner {SS FF} {
    set scene [sta::find_scene $corner]
    set setup [expr {[sta::worst_slack_scene $scene max] * 1e12}]
    set hold [expr {[sta::worst_slack_scene $scene min] * 1e12}]
    set tns [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]
    set line [format "%-3s setup wns %8.1f ps  tns %10.1f ps  hold wns %8.1f ps" $corner \
      [expr {min(0.0, $setup)}] $tns [expr {min(0.0, $hold)}]]
    puts $file "$line  (worst setup slack [format %.1f $setup], worst hold slack [format %.1f $hold])"
    puts "$stage: $line"
  }
  set line [format "slew violations %d  capacitance violations %d" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  puts $file $line
  puts "$stage: $line"
  close $file
}

# Report the clock arrival at every register, at each corner
proc report_clock_arrivals {stage} {
  set file [open $::env(REPORTS_DIR)/${stage}_clock.txt w]
  puts $file [format "%-6s %-4s %8s %8s %8s %8s %8s" clock corner sinks min_ps max_ps mean_ps skew_ps]
  dict for {clock pins} [::clock_arrival::latencies] {
    set by_corner [dict create]
    dict for {pin corners} $pins {
      dict for {corner seconds} $corners {
        dict lappend by_corner $corner [expr {$seconds * 1e12}]
      }
    }
    dict for {corner values} $by_corner {
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set line [format "%-6s %-4s %8d %8.1f %8.1f %8.1f %8.1f" $clock $corner [llength $values] $low $high $mean [expr {$high - $low}]]
      puts $file $line
      puts "$stage: $line"
    }
  }
  close $file
}

# Routing layers
# Clock nets above the leaf buffers take the two highest layers of the level, M5 and M6 in the
# lane and M6 and M7 at the top.
set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layers [$layer getName]
  }
}
set top_index [lsearch $layers $::env(MAX_ROUTING_LAYER)]
set trunk_layers "[lindex $layers [expr {$top_index - 1}]]-$::env(MAX_ROUTING_LAYER)"
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $trunk_layers
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
puts "route: signals on $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER), clock trunks on $trunk_layers"

if {$step eq "global"} {
  # Route globally
  pin_access
  global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion.rpt -verbose

  # Time the global route
  estimate_parasitics -global_routing
  report_clock_arrivals 5_1_grt_routed
  report_corners 5_1_grt_routed

  # Repair on global-route parasitics, rerouting what moved
  # The scan enable is released so that shift paths keep their hold margin, and its own static
  # paths stay untimed.
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
  repair_design -slew_margin 20 -cap_margin 20
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion_repair.rpt
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin 20 -repair_tns 100
  repair_timing -hold -hold_margin 10
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion_timing.rpt
  set_case_analysis 0 [get_ports scan_en]
  check_placement -verbose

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

  # Repair antennas, routing again where diodes went in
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
