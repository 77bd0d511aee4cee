# Hold at the lanes' inputs, on views or flat

# Load the top at one corner
# LANE_INPUTS_SOURCE picks the lanes' Liberty views, as the top's sign-off times them, or both
# netlists flat, which is the judge of the paths between the levels.
set source $::env(LANE_INPUTS_SOURCE)
set check_name lane_inputs_$source
if {$source eq "flat"} {
  source $::env(REPO_DIR)/flow/checks/flat_design.tcl
} elseif {$source eq "views"} {
  set corner $::env(SIGNOFF_CORNER)
  set ::SIGNOFF_MODE func
  sta::set_thread_count 4
  foreach lib_file [dict get [list SS $::env(WC_NLDM_LIB_FILES) FF $::env(BC_NLDM_LIB_FILES)] $corner] {
    read_liberty $lib_file
  }
  foreach macro {fakeregfile_64x64 fakeram7_64x256 fakeram_256x128 fakeram_256x64} {
    read_liberty $::env(PLATFORM_DIR)/lib/NLDM/$macro.lib
  }
  set view $::env(LANE_VIEWS)/kura_lane_$corner.lib
  foreach path [list $view $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(TOP_SDC)] {
    if {![file readable $path]} {
      error "$check_name: $path is missing"
    }
  }
  read_liberty $view
  read_verilog $::env(TOP_NETLIST)
  if {![link_design kura_tes]} {
    error "$check_name: kura_tes does not link"
  }
  unset -nocomplain ::env(WRITE_VIEWS)
  set ::clock_tree_built 1
  read_sdc $::env(TOP_SDC)
  read_spef $::env(TOP_SPEF)
  puts "$check_name: top timed on the lane views at $corner"
} else {
  error "lane_inputs: LANE_INPUTS_SOURCE is $source, not views or flat"
}

# Find the worst hold slack into each lane input group
# On the views a lane input is a check endpoint. Flat, the same paths run through the cells that
# the input's net drives inside the lane.
set groups {spine {spine_in_*} result {result_in_*} north {rst_n lane_id* scan_en test_mode scan_in*}}
set report [open $::env(REPORTS_DIR)/lane_inputs_${source}_$corner.txt w]
set timed 0
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  foreach {group patterns} $groups {
    set worst ""
    set worst_pin -
    foreach pattern $patterns {
      foreach pin [get_pins -quiet $lane/$pattern] {
        set name [get_full_name $pin]
        set loads [list $pin]
        if {$source eq "flat"} {
          set loads {}
          foreach load [get_pins -quiet -of_objects [get_nets -quiet $name]] {
            if {[get_property $load direction] eq "input" && ![get_property $load is_hierarchical]} {
              lappend loads $load
            }
          }
        }
        foreach load $loads {
          set slack [get_property $load slack_min]
          if {[string is double -strict $slack] && abs($slack) < 1e6 && ($worst eq "" || $slack < $worst)} {
            set worst $slack
            set worst_pin $name
          }
        }
      }
    }
    if {$worst eq ""} {
      set line [format "%-8s %-7s %9s  %s" $lane $group none -]
    } else {
      set line [format "%-8s %-7s %9.1f  %s" $lane $group $worst $worst_pin]
      incr timed
    }
    puts $report $line
    puts "$check_name: $line"
  }
}
close $report
if {$timed < 10} {
  error "$check_name: only $timed lane input groups have timed hold paths"
}
exit 0
