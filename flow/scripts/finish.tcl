# Finishing stage

# Libraries of both corners
source $::env(REPO_DIR)/flow/scripts/corners.tcl

# Open the repaired route
read_db $::env(RESULTS_DIR)/5_5_eco.odb

# Apply threshold-voltage swaps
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

# Hold ECO, if asked
set ::hold_eco_spef $::env(RESULTS_DIR)/5_6_vt_before.spef
set ::hold_eco_round ""
if {[info exists ::env(HOLD_ECO_MARGIN)]} {
  source $::env(REPO_DIR)/flow/scripts/hold_eco.tcl
}

# Later hold rounds on the extracted wires of the round before, if asked
# A round repairs hold before its clock edits are routed. A clock net split there sped one half
# of a leaf net, and a scan path between the halves missed hold by 3.7 ps at FF once routed
# (run T5). Later rounds make no balance edit. They split and upsize slow clock nets again, since
# a round judges them on the wires from before its own edits, and the first round's split nets
# left leaf inputs at 54.5 ps at SS once routed (trial C1). Every round ends with a detailed
# route, which puts back the router's patches that the extraction drops (run R47).
if {[info exists ::env(HOLD_ECO_MARGIN)] && [info exists ::env(HOLD_ECO_ROUNDS)]} {
  for {set round 2} {$round <= $::env(HOLD_ECO_ROUNDS)} {incr round} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set ::hold_eco_spef $::env(RESULTS_DIR)/6_hold_round_[expr {$round - 1}].spef
    write_spef $::hold_eco_spef
    set ::hold_eco_round _round_$round
    foreach name {CLOCK_BALANCE_WINDOW CLOCK_PORT_BUFFER} {
      unset -nocomplain ::env($name)
    }
    source $::env(REPO_DIR)/flow/scripts/hold_eco.tcl
  }
}

# Fill row gaps
# Leave out decap cells, since after routing their M1 can break spacing to the wires.
set fillers {}
foreach cell $::env(FILL_CELLS) {
  if {[string match FILLER* $cell]} {
    lappend fillers $cell
  }
}
filler_placement $fillers
check_placement -verbose
global_connect

# Drop the layout stages' flow margin on input budgets
# The written SDC and the final timing carry the stated budgets, as sign-off reads them.
if {[info exists ::env(FLOW_GCLK_INPUT_MARGIN)]} {
  unset ::env(FLOW_GCLK_INPUT_MARGIN)
  read_sdc $::env(SDC_FILE)
}

# Save the final views
# Write them ahead of extraction, which drops the router's patches.
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_final.sdc

# Extract and time both corners
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
read_spef -corner SS $::env(RESULTS_DIR)/6_final.spef
read_spef -corner FF $::env(RESULTS_DIR)/6_final.spef
# Read the SDC again after the wires, as sign-off does, since the port budgets follow the
# registers' mean clock arrival.
read_sdc $::env(SDC_FILE)
# Report clock arrivals for the top's clock balance
# Each clock port's own arrival goes on a line of its own, since the top replaces it by its tree.
report_clock_arrivals 6_final
set clock_file [open $::env(REPORTS_DIR)/6_final_clock.txt a]
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set found [::clock_arrival::at_vertex [lindex [$port vertices] 0] rise]
    dict for {clock_name corners} $found {
      dict for {corner seconds} $corners {
        puts $clock_file [format "port   %-4s %8s %8.1f %s" $corner [get_full_name $port] [expr {$seconds * 1e12}] $clock_name]
      }
    }
  }
}
# Report SRAM clock pins apart
set macro_times [dict create]
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_memory]} {
    continue
  }
  foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
    if {![string match *clk [get_property $pin lib_pin_name]]} {
      continue
    }
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    dict for {clock_name corners} $found {
      dict for {corner seconds} $corners {
        dict lappend macro_times "$clock_name $corner" [expr {$seconds * 1e12}]
      }
    }
  }
}
dict for {key values} $macro_times {
  lassign $key clock_name corner
  puts $clock_file [format "macros %-4s %8d %8.1f %8.1f %s" $corner [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $clock_name]
}
close $clock_file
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
# Count rule misses on the extracted wires, which sign-off counts alike (run R37)
set line [format "slew violations %d  capacitance violations %d" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
puts $report $line
puts "finish: $line"
close $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  -scenes SS > $::env(REPORTS_DIR)/6_final_setup.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  -scenes FF > $::env(REPORTS_DIR)/6_final_hold.txt
