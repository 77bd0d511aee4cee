# Clock tree stage

# Libraries of both corners
source $::env(REPO_DIR)/flow/scripts/corners.tcl

# Open the placed database
# Read the SDC at SS only, since its late clock derate (1.1235) is above FF's 1.092 for hold.
read_db $::env(RESULTS_DIR)/4_place.odb
set constraints $::env(SDC_FILE)
read_sdc $constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# Estimate clock wires on M5
# The platform's clock estimate (51 ohm/um) is that of the lowest layers, about three times M5's.
set_wire_rc -clock -layer M5

# Stitch scan chains if needed
set stitched 1
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]] && [llength [[$bterm getNet] getITerms]] == 0} {
    set stitched 0
  }
}
if {!$stitched} {
  source $::env(REPO_DIR)/flow/scripts/scan_stitch.tcl
  detailed_placement
}

# Find the nearest leaf net
# Follow buffers and inverters only, so a gated branch is never taken for an ungated root.
proc nearest_leaf {root_net iterm} {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e18
  set nets [list $root_net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set is_leaf 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      set master_name [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master_name]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      } elseif {[string match SDFH* $master_name]} {
        set is_leaf 1
      }
    }
    if {!$is_leaf} {
      continue
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        lassign [$driver getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq ""} {
    error "cts: no leaf found under [$root_net getName]"
  }
  return $best
}

# Build the level's tree
source $::env(REPO_DIR)/flow/$::env(DESIGN_NAME)/cts.tcl

# Time the built tree
# The SDC read again moves the port budgets onto the register nearest the mean clock arrival at
# both corners. Read it after the wire estimate, since on ideal wires it took a register 30 ps
# ahead of the mean at FF, and the spine inputs got ten hold buffers each (run R26).
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $constraints
source $::env(REPO_DIR)/flow/scripts/clock_upsize.tcl
upsize_clock_drivers 35
estimate_parasitics -placement
report_clock_arrivals 4_cts_tree
report_corners 4_cts_tree

# Repair at both corners
# Release scan_en so the shift paths get hold buffers too, and leave its own static paths untimed.
set_dont_use $::env(DONT_USE_CELLS)
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
# Keep margins for routing (run R1)
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 20 -repair_tns 100 -verbose
# Leave the input stream's port paths to the routed stages' hold repair
# On placement wires sclk's mean arrival reads about 36 ps late at FF, so this stage put six
# hold buffers on paths that need three once routed, and their delay at SS took the input
# paths' setup down to +6.8 ps (run R20).
set deferred_nets [get_nets -quiet {in_valid in_data*}]
foreach pin [get_pins -quiet -of_objects $deferred_nets -filter "direction == input"] {
  set cell [get_cells -of_objects $pin]
  if {[string match BUF* [get_property $cell ref_name]]} {
    lappend deferred_nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  }
}
if {[llength $deferred_nets]} {
  set_dont_touch $deferred_nets
  puts "cts: hold repair leaves [llength $deferred_nets] input stream nets to the routed stages"
}
repair_hold -hold_margin 10 -max_buffer_percent 30 -verbose
if {[llength $deferred_nets]} {
  unset_dont_touch $deferred_nets
}
set_case_analysis 0 [get_ports scan_en]

# Legalize
detailed_placement
source $::env(REPO_DIR)/flow/scripts/mirror_cells.tcl
mirror_cells
check_placement -verbose

# Save
write_db $::env(RESULTS_DIR)/4_cts.odb

# Report the repaired tree
estimate_parasitics -placement
report_clock_arrivals 4_cts
report_corners 4_cts
report_clock_skew -digits 1 > $::env(REPORTS_DIR)/4_cts_skew.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  -scenes SS > $::env(REPORTS_DIR)/4_cts_setup.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  -scenes FF > $::env(REPORTS_DIR)/4_cts_hold.txt
