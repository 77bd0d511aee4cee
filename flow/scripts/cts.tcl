# Clock tree stage

# Libraries of both corners
# The typical-only SRAM views serve both corners, under the derate script's SRAM margin.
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

# Placed database and constraints
# The SDC is read with the slow corner's derates, which cover the fast corner's too: its late
# clock derate (1.1235) is above the fast corner's 1.092, so hold at FF is judged a little harder.
read_db $::env(RESULTS_DIR)/4_place.odb
set constraints $::env(SDC_FILE)
read_sdc $constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# Estimate clock wires on M5, where the trunks run
# The platform's clock estimate (51 ohm/um) is that of the lowest layers, almost three times M5's.
set_wire_rc -clock -layer M5

# Stitch the scan chains unless placement did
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

# Find the leaf net of a tree nearest to a pin
# A leaf net drives register clock pins. The search follows buffers and inverters only, so a
# gated branch is never taken for an ungated root, and it passes the tree's unconnected dummy loads.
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

# Build the tree of the level
source $::env(REPO_DIR)/flow/$::env(DESIGN_NAME)/cts.tcl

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

# Time the built tree
# The SDC read again moves the port budgets onto the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $constraints
estimate_parasitics -placement
source $::env(REPO_DIR)/flow/scripts/clock_upsize.tcl
upsize_clock_drivers 35
estimate_parasitics -placement
report_clock_arrivals 4_cts_tree
report_corners 4_cts_tree

# Repair slew and capacitance, then setup, then hold, at both corners
# The scan enable is released for the repair, so the shift paths get their hold buffers too. Its
# own paths stay untimed: it is static in both modes, and at the top it would reach sclk flops
# from a gclk budget.
set_dont_use $::env(DONT_USE_CELLS)
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
# Margins cover what routing adds: the routed lane of run R1 lost up to 15 ps of setup on port
# paths, broke the slew limit on 97 pins and missed hold by 0.6 ps.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 20 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 10 -max_buffer_percent 30 -verbose
set_case_analysis 0 [get_ports scan_en]

# Legalize
detailed_placement
optimize_mirroring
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
