# Hold ECO on the routed database, sourced by the finishing stage

# Where the level's settings give HOLD_ECO_MARGIN, hold buffers go in on the routed wires
# The top routes once and takes no full ECO round, since a full route moved its input paths
# from -7.7 ps to -143.6 ps (run R4). Its rebuild from a clean checkout (run R10) then missed
# hold by up to 3.0 ps at SS on three endpoints at sign-off (SO11), where the route had taken
# up to 11.5 ps from the margin that the global-route stage left. Here the threshold-voltage
# stage's extraction of the same wires (the swaps keep every outline) times both corners, the
# resizer repairs slew and adds hold buffers to the endpoints under the margin, only the new and
# resized cells are legalized, and only their nets are routed again: the other wires, and the router's patches on them, stay.
set hold_margin $::env(HOLD_ECO_MARGIN)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
read_spef -corner SS $::env(RESULTS_DIR)/5_6_vt_before.spef
read_spef -corner FF $::env(RESULTS_DIR)/5_6_vt_before.spef
# The SDC is read again on the extracted wires, since it counts the port budgets from the
# registers' mean clock arrival: read before the wires, it left out_ready to slot_free at +8 ps
# of hold here, where sign-off, which reads the SDC after its parasitics, found -3.0 ps (SO12).
read_sdc $::env(SDC_FILE)
report_corners 6_hold_before

# Keep the names and masters of the cells that the route already serves
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Repair hold on the extracted wires, with the scan enable released as in the earlier stages
source $::env(REPO_DIR)/flow/scripts/routing_layers.tcl
global_route -start_incremental

# Delay the early clock trees first, where the level asks for it, and read the SDC once more,
# since the port budgets follow the registers' mean arrival
set ::clock_balance_nets {}
if {[info exists ::env(CLOCK_BALANCE_WINDOW)]} {
  source $::env(REPO_DIR)/flow/scripts/clock_balance_eco.tcl
  read_sdc $::env(SDC_FILE)
  report_corners 6_balance
}
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
# A slew repair first: the same rebuild left one pin 0.4 ps over the 90 ps limit at SS.
repair_design -slew_margin 5 -cap_margin 5
# Repair the lanes' inputs to a wider hold margin, where the level asks for it
# The lane's fast view gives its inputs less hold than flat timing of both netlists does: in
# run R16, scan_in[16] into lane 1 had 26.6 ps of hold at FF on the views and -3.3 ps flat. A
# hold uncertainty on the lanes' clock pins raises the margin of those checks alone, and is
# taken off again before the constraints are written.
set lane_clock_pins {}
if {[info exists ::env(LANE_PIN_HOLD_UNCERTAINTY)]} {
  foreach cell [get_cells * -filter "ref_name == kura_lane"] {
    lappend lane_clock_pins [get_pins -of_objects $cell -filter "lib_pin_name == gclk"]
  }
  set_clock_uncertainty -hold $::env(LANE_PIN_HOLD_UNCERTAINTY) $lane_clock_pins
  puts "hold_eco: hold uncertainty of $::env(LANE_PIN_HOLD_UNCERTAINTY) ps at [llength $lane_clock_pins] lane clock pins"
}
repair_timing -hold -hold_margin $hold_margin -verbose
if {[llength $lane_clock_pins]} {
  unset_clock_uncertainty -hold $lane_clock_pins
}
set_case_analysis 0 [get_ports scan_en]

# Legalize the new and resized cells only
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

# Route the nets of the new and resized cells again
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
