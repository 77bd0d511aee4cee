# Hold ECO on the routed wires

# Time the extracted wires at both corners
# Repair hold here rather than in a full ECO round, which moved the top's input paths by 136 ps
# (run R4). Only new and resized cells move, and only their nets are routed again (run R10).
set hold_margin $::env(HOLD_ECO_MARGIN)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
read_spef -corner SS $::env(RESULTS_DIR)/5_6_vt_before.spef
read_spef -corner FF $::env(RESULTS_DIR)/5_6_vt_before.spef
# Read the SDC after the wires, as sign-off does, since the port budgets follow the registers'
# mean clock arrival (SO12).
read_sdc $::env(SDC_FILE)
report_corners 6_hold_before

# Record the routed cells
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Open an incremental global route
source $::env(REPO_DIR)/flow/scripts/routing_layers.tcl
global_route -start_incremental

# Balance the clock trees first, if asked
# Read the SDC again afterwards, since the port budgets follow the registers' mean arrival.
set ::clock_balance_nets {}
if {[info exists ::env(CLOCK_BALANCE_WINDOW)]} {
  source $::env(REPO_DIR)/flow/scripts/clock_balance_eco.tcl
  read_sdc $::env(SDC_FILE)
  report_corners 6_balance
}
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
# Repair slew, then hold (run R10)
repair_design -slew_margin 5 -cap_margin 5
# Widen the lanes' input hold margin, if asked
# A hold uncertainty on the lane clock pins covers the views' optimism at the lanes' inputs
# (run R16). It is removed again before the constraints are written.
set lane_clock_pins {}
if {[info exists ::env(LANE_PIN_HOLD_UNCERTAINTY)]} {
  foreach cell [get_cells * -filter "ref_name == kura_lane"] {
    lappend lane_clock_pins [get_pins -of_objects $cell -filter "lib_pin_name == gclk"]
  }
  set_clock_uncertainty -hold $::env(LANE_PIN_HOLD_UNCERTAINTY) $lane_clock_pins
  puts "hold_eco: hold uncertainty of $::env(LANE_PIN_HOLD_UNCERTAINTY) ps at [llength $lane_clock_pins] lane clock pins"
}
repair_hold -hold_margin $hold_margin -verbose
if {[llength $lane_clock_pins]} {
  unset_clock_uncertainty -hold $lane_clock_pins
}
set_case_analysis 0 [get_ports scan_en]

# Legalize new and resized cells
set new_insts {}
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend unchanged $inst
    }
  } else {
    lappend new_insts $inst
  }
}
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "hold_eco: [llength $new_insts] new or resized cells for a hold margin of $hold_margin ps"

# Route their nets again
set touched [dict create]
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net $::clock_balance_nets {
  dict set touched [$net getName] $net
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "hold_eco: [dict size $touched] nets routed again"
global_route -end_incremental
if {[dict size $touched] > 0} {
  detailed_route \
    -output_drc $::env(REPORTS_DIR)/6_hold_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
}
