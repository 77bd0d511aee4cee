# Timing ECO on the routed database

# Libraries of both corners
source $::env(REPO_DIR)/flow/scripts/corners.tcl

# Open the routed database
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT).odb

# Skip rounds beyond the level's count
# A round routes the whole level again, which cost the top's input paths 136 ps (run R4).
set round [dict get {5_3_eco 1 5_4_eco 2 5_5_eco 3} $::env(ECO_OUTPUT)]
if {$round > $::env(ECO_ROUNDS)} {
  puts "eco: round $round skipped, the level takes $::env(ECO_ROUNDS)"
  write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
  exit
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(REPO_DIR)/flow/scripts/clock_upsize.tcl

# Extract and time the route
proc extract_and_read {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_spef -corner SS $::env(RESULTS_DIR)/$name.spef
  read_spef -corner FF $::env(RESULTS_DIR)/$name.spef
}
extract_and_read $::env(ECO_OUTPUT)_before
read_sdc $::env(SDC_FILE)
report_corners $::env(ECO_OUTPUT)_before

# Decide whether a round is needed
# Register clock pins count from 45 ps, 5 ps inside the limit.
proc violations {} {
  set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  foreach corner {SS FF} {
    set scene [sta::find_scene $corner]
    if {[sta::worst_slack_scene $scene max] < 0 || [sta::worst_slack_scene $scene min] < 0} {
      incr count
    }
  }
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > 45.0} {
      incr count
    }
  }
  return $count
}

# Pass the routed database on unchanged when nothing breaks a limit
# A database written after extraction has lost the router's patches, which left 13,353
# minimum-area faults on M2 in the lane's GDS when its third round had nothing to do (run R21).
# The copy takes the current time, since file copy keeps the input's and make would then
# take the copy for older than its input.
if {[violations] == 0} {
  puts "eco: nothing to repair"
  set output $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
  file copy -force $::env(RESULTS_DIR)/$::env(ECO_INPUT).odb $output
  file mtime $output [clock seconds]
  exit
}

# Upsize drivers of slow clock-buffer inputs
# The register clock pin rule misses the tree's own branch wires (run R8). Each call moves every
# such driver one step up its ladder.
proc upsize_clock_buffer_drivers {limit_ps} {
  set ladder {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
  set drivers [dict create]
  foreach pin [get_pins -quiet */A] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst getFirstOutput]
    if {![string match BUF* [[$inst getMaster] getName]] || $output eq "NULL" || [$output getNet] eq "NULL"
        || [[$output getNet] getSigType] ne "CLOCK"} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit_ps} {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        dict set drivers [[$other getInst] getName] 1
      }
    }
  }
  set upsized 0
  foreach name [dict keys $drivers] {
    set inst [[ord::get_db_block] findInst $name]
    set step [lsearch $ladder [[$inst getMaster] getName]]
    if {$step < 0 || $step == [llength $ladder] - 1} {
      continue
    }
    replace_cell $name [lindex [get_lib_cells */[lindex $ladder [expr {$step + 1}]]] 0]
    incr upsized
  }
  puts "eco: $upsized clock-buffer drivers upsized for inputs over $limit_ps ps"
  return $upsized
}

# Repair on the extracted wires
# Lock unchanged cells so that only new and resized ones move.
remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
# Bank clock buffers hang one level up, at the registers' leaf depth.
split_macro_clock_pins 1
upsize_clock_drivers 35
upsize_clock_buffer_drivers 70
buffer_far_port_loads 60
repair_design -slew_margin 25 -cap_margin 25
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_hold -hold_margin 10
set_case_analysis 0 [get_ports scan_en]
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend unchanged $inst
  }
}
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Route the whole level again
# An incremental route kept no guides for untouched nets, and the detailed router stopped on
# them (run R1).
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: $rerouted nets rerouted"
source $::env(REPO_DIR)/flow/scripts/routing_layers.tcl
pin_access
# Route clock trunks first, if asked
if {[info exists ::env(CLOCK_TRUNKS_FIRST)] && $::env(CLOCK_TRUNKS_FIRST)} {
  source $::env(REPO_DIR)/flow/scripts/clock_route.tcl
  global_route_trunks_first $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_congestion_trunks.rpt \
    -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_congestion.rpt
} else {
  global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_congestion.rpt
}
detailed_route \
  -output_drc $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1
if {[repair_antennas]} {
  detailed_route \
    -output_drc $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_antennas.txt

# Save
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb

# Time the repaired route
extract_and_read $::env(ECO_OUTPUT)_after
report_corners $::env(ECO_OUTPUT)_after
