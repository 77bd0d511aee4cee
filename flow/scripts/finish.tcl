# Finishing stage

# Libraries of both corners
source $::env(REPO_DIR)/flow/scripts/corners.tcl

# Open the repaired route
read_db $::env(RESULTS_DIR)/5_5_eco.odb

# Apply the threshold-voltage swaps, which keep each cell's outline and pins
set swap_file [open $::env(RESULTS_DIR)/5_6_vt.txt]
set swapped 0
while {[gets $swap_file line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line name master_name
  set inst [[ord::get_db_block] findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "finish: swap of $name to $master_name names no instance or master"
  }
  $inst swapMaster $master
  incr swapped
}
close $swap_file
puts "finish: $swapped threshold-voltage swaps applied"
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]

# Hold buffers on the routed wires, at a level whose settings ask for them
if {[info exists ::env(HOLD_ECO_MARGIN)]} {
  source $::env(REPO_DIR)/flow/scripts/hold_eco.tcl
}

# Fill every row gap with filler cells
# Decap cells are left out: placed after routing, their M1 can break spacing to the wires.
set fillers {}
foreach cell $::env(FILL_CELLS) {
  if {[string match FILLER* $cell]} {
    lappend fillers $cell
  }
}
filler_placement $fillers
check_placement -verbose
global_connect

# Save the final database, netlist, constraints and DEF
# Both are written ahead of extraction, which drops the router's patches.
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_final.sdc

# Extract each corner and time it
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
read_spef -corner SS $::env(RESULTS_DIR)/6_final.spef
read_spef -corner FF $::env(RESULTS_DIR)/6_final.spef
set report [open $::env(REPORTS_DIR)/6_final_timing.txt w]
foreach corner {SS FF} {
  set scene [sta::find_scene $corner]
  set setup [expr {[sta::worst_slack_scene $scene max] * 1e12}]
  set hold [expr {[sta::worst_slack_scene $scene min] * 1e12}]
  set tns [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]
  set line [format "%-3s worst setup slack %8.1f ps  tns %10.1f ps  worst hold slack %8.1f ps" $corner $setup $tns $hold]
  puts $report $line
  puts "finish: $line"
}
close $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  -scenes SS > $::env(REPORTS_DIR)/6_final_setup.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  -scenes FF > $::env(REPORTS_DIR)/6_final_hold.txt
