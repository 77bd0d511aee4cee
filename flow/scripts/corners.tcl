# Libraries of both corners

# Read the slow and fast libraries
# The typical-only SRAM views serve both corners, under the derate script's SRAM margin.
source $::env(PLATFORM_TCL)
define_corners SS FF
foreach lib_file [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner SS $lib_file
}
foreach lib_file $::env(BC_NLDM_LIB_FILES) {
  read_liberty -corner FF $lib_file
}

# Use a block's fast view
foreach lib_file $::env(ADDITIONAL_LIBS) {
  set fast_file [string map {_SS.lib _FF.lib} $lib_file]
  if {![file exists $fast_file]} {
    set fast_file $lib_file
  }
  read_liberty -corner FF $fast_file
}
set_thread_count $::env(STAGE_THREADS)

# Repair hold with the kit's delay cells
# An HB4xp67 gives about three times a BUFx2's delay at FF for 1.4 times its area, so a padded
# path needs a third of the cells. The spine inputs' chains of ten BUFx2 crowded the lane's west
# edge until global route failed (run R26). The delay cells stay barred for every other repair,
# since their drive is fractional.
proc repair_hold {args} {
  set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_R]
  unset_dont_use $delay_cells
  repair_timing -hold {*}$args
  set_dont_use $delay_cells
}

# Report slack and rules by corner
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

# Report register clock arrivals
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
