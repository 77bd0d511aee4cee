# Placed timing, utilization and Vt mix

# Find the macros
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [get_cells [$inst getName]]
  }
}

# Group paths by interface
group_path -name inputs -from [all_inputs -no_clocks]
group_path -name outputs -to [all_outputs]
if {[llength $macros]} {
  group_path -name macros -from $macros
  group_path -name macros -to $macros
}
group_path -name registers -from [all_registers] -to [all_registers]

# WNS and TNS by group
set report [open $::env(REPORTS_DIR)/4_place_timing.txt w]
puts $report [format "%-12s %10s %12s %10s" group wns_ps tns_ps failing]
foreach group {inputs outputs macros registers} {
  set ends [find_timing_paths -path_delay max -path_group $group -group_path_count 1000000 -endpoint_path_count 1]
  set worst 1e9
  set total 0.0
  set failing 0
  foreach end $ends {
    set slack [sta::time_sta_ui [$end slack]]
    if {$slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  if {![llength $ends]} {
    set worst 0.0
  }
  puts $report [format "%-12s %10.1f %12.1f %10d" $group $worst $total $failing]
  puts [format "place: %-10s wns %8.1f ps  tns %10.1f ps  failing %d" $group $worst $total $failing]
}
puts $report "\nworst setup paths"
close $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap input_pins fanout} -digits 1 >> $::env(REPORTS_DIR)/4_place_timing.txt
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
puts [format "place: slew violations %d  capacitance violations %d  fanout violations %d" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]

# Utilization over the core
set dbu [$block getDbUnitsPerMicron]
set used 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $used / $core_area}]
set slvt_share [expr {100.0 * $slvt / $cells}]
puts [format "place: cells %d  utilization %.1f%%  SLVT %.1f%%" $cells $utilization $slvt_share]
set report [open $::env(REPORTS_DIR)/4_place_design.txt w]
puts $report "cells $cells"
puts $report [format "utilization_pct %.1f" $utilization]
puts $report [format "slvt_pct %.1f" $slvt_share]
close $report
