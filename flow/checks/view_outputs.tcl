# Clock to output, on views or flat

# Load the design at one corner
# VIEW_OUTPUTS_SOURCE picks the views, as a parent reads them, or both levels flat, which is
# the judge. Both sessions carry the top's derates.
set source $::env(VIEW_OUTPUTS_SOURCE)
set check_name view_outputs_$source
if {$source eq "flat"} {
  source $::env(REPO_DIR)/flow/checks/flat_design.tcl
} elseif {$source eq "views"} {
  set corner $::env(SIGNOFF_CORNER)
  set ::SIGNOFF_MODE func
  sta::set_thread_count 4
  set lane_view $::env(LANE_VIEWS)/kura_lane_$corner.lib
  set top_view $::env(TOP_VIEWS)/kura_tes_$corner.lib
  foreach path [list $lane_view $top_view $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(TOP_SDC)] {
    if {![file readable $path]} {
      error "$check_name: $path is missing"
    }
  }
  foreach lib_file [dict get [list SS $::env(WC_NLDM_LIB_FILES) FF $::env(BC_NLDM_LIB_FILES)] $corner] {
    read_liberty $lib_file
  }
  foreach macro {fakeregfile_64x64 fakeram7_64x256 fakeram_256x128 fakeram_256x64} {
    read_liberty $::env(PLATFORM_DIR)/lib/NLDM/$macro.lib
  }
  read_liberty $lane_view
  read_liberty $top_view
} else {
  error "view_outputs: VIEW_OUTPUTS_SOURCE is $source, not views or flat"
}

# Output groups of each level
set lane_groups {spine {spine_out_*} result {result_out_*} credit {credit_*} scan {scan_out*}}
set top_groups {out {out_*} scan {scan_out*} ready {in_ready}}
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set report_lines {}

# Read an early and a late arrival
# A clock pin counts its rising edge alone, since both clocks launch on it.
proc arrival_pair {pin {edges {rise fall}}} {
  set early {}
  set late {}
  foreach edge $edges {
    set value [get_property $pin arrival_min_$edge]
    if {[string is double -strict $value] && abs($value) < 1e6} {
      lappend early $value
    }
    set value [get_property $pin arrival_max_$edge]
    if {[string is double -strict $value] && abs($value) < 1e6} {
      lappend late $value
    }
  }
  if {![llength $early] || ![llength $late]} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

# Keep the earliest and latest clock to output of a group
# Each entry is the output pin and the clock pin whose arrivals are subtracted.
proc add_group {instance group clock entries} {
  global check_name report_lines
  set early {}
  set late {}
  set early_pin -
  set late_pin -
  foreach {pin clock_pin} $entries {
    set pair [arrival_pair $pin]
    set clock_pair [arrival_pair $clock_pin rise]
    if {![llength $pair] || ![llength $clock_pair]} {
      continue
    }
    set pin_early [expr {[lindex $pair 0] - [lindex $clock_pair 0]}]
    set pin_late [expr {[lindex $pair 1] - [lindex $clock_pair 1]}]
    if {$early eq "" || $pin_early < $early} {
      set early $pin_early
      set early_pin [get_full_name $pin]
    }
    if {$late eq "" || $pin_late > $late} {
      set late $pin_late
      set late_pin [get_full_name $pin]
    }
  }
  if {$early eq ""} {
    error "$check_name: no timed output in $instance $group"
  }
  set line [format "%-8s %-7s %-5s %8.1f %8.1f  %s %s" $instance $group $clock $early $late $early_pin $late_pin]
  lappend report_lines $line
  puts "$check_name: $line"
}

# Name each top output's launching clock
proc launch_clock {port} {
  set end [lindex [find_timing_paths -to $port -path_delay max] 0]
  if {$end eq ""} {
    return ""
  }
  return [get_name [get_property $end startpoint_clock]]
}

if {$source eq "flat"} {
  # Lane outputs at their drivers
  # OpenSTA has no timing node on a hierarchical pin, so the driver inside the lane and the
  # first cells on the lane's gclk net stand for the pins. Both leave out a short wire inside the
  # lane, so flat reads slightly early and any excess of the views slightly large.
  foreach lane $lanes {
    set clock_pin ""
    foreach load [get_pins -quiet -of_objects [get_nets $lane/gclk]] {
      if {[get_property $load direction] eq "input" && ![get_property $load is_hierarchical]} {
        set clock_pin $load
      }
    }
    if {$clock_pin eq ""} {
      error "$check_name: nothing inside $lane is driven by its gclk pin"
    }
    foreach {group patterns} $lane_groups {
      set entries {}
      foreach pattern $patterns {
        foreach pin [get_pins -quiet $lane/$pattern] {
          set drivers [get_pins -quiet -of_objects [get_nets [get_full_name $pin]] -filter "direction == output"]
          set inside {}
          foreach driver $drivers {
            if {![get_property $driver is_hierarchical] && [string match $lane/* [get_full_name $driver]]} {
              lappend inside $driver
            }
          }
          if {[llength $inside] != 1} {
            error "$check_name: [get_full_name $pin] has [llength $inside] drivers inside the lane"
          }
          lappend entries [lindex $inside 0] $clock_pin
        }
      }
      add_group $lane $group gclk $entries
    }
  }

  # Top outputs at the ports
  foreach {group patterns} $top_groups {
    set by_clock [dict create]
    foreach port [get_ports $patterns -filter "direction == output"] {
      set clock [launch_clock $port]
      if {$clock eq ""} {
        error "$check_name: no timed path to [get_full_name $port]"
      }
      dict lappend by_clock $clock [sta::get_port_pin $port] [sta::get_port_pin [get_ports $clock]]
    }
    dict for {clock entries} $by_clock {
      add_group kura_tes $group $clock $entries
    }
  }
} else {
  # Lane outputs on the lane views
  read_verilog $::env(TOP_NETLIST)
  if {![link_design kura_tes]} {
    error "$check_name: kura_tes does not link"
  }
  unset -nocomplain ::env(WRITE_VIEWS)
  set ::clock_tree_built 1
  read_sdc $::env(TOP_SDC)
  read_spef $::env(TOP_SPEF)
  puts "$check_name: top timed on the lane views at $corner"
  foreach lane $lanes {
    foreach {group patterns} $lane_groups {
      set entries {}
      foreach pattern $patterns {
        foreach pin [get_pins -quiet $lane/$pattern] {
          lappend entries $pin [get_pins $lane/gclk]
        }
      }
      add_group $lane $group gclk $entries
    }
  }

  # Copy the top's ports into a wrapper of its view
  set netlist [open $::env(TOP_NETLIST)]
  set header {}
  set declarations {}
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output)\s} $line]} {
      lappend declarations $line
    } elseif {[llength $declarations]} {
      break
    } elseif {![regexp {^\s*$} $line]} {
      lappend header $line
    }
  }
  close $netlist
  set connections {}
  foreach line $declarations {
    regexp {(\S+);} $line -> name
    lappend connections ".$name\($name\)"
  }
  set wrapper $::env(REPORTS_DIR)/view_outputs_wrapper.v
  set file [open $wrapper w]
  puts $file [string map {"module kura_tes " "module kura_tes_wrapper "} [join $header "\n"]]
  puts $file [join $declarations "\n"]
  puts $file " kura_tes u_top ([join $connections ", "]);"
  puts $file "endmodule"
  close $file

  # Time the top's view with the top's clocks, loads and derates
  read_verilog $wrapper
  if {![link_design kura_tes_wrapper]} {
    error "$check_name: the wrapper of the kura_tes view does not link"
  }
  create_clock -name gclk -period 1111 [get_ports gclk]
  create_clock -name sclk -period 909 [get_ports sclk]
  set_propagated_clock [all_clocks]
  set_load 10 [all_outputs]
  source $::env(REPO_DIR)/flow/constraints/derate.tcl
  puts "$check_name: kura_tes view timed at $corner"
  foreach {group patterns} $top_groups {
    set by_clock [dict create]
    foreach pin [get_pins u_top/$patterns -filter "direction == output"] {
      set clock ""
      foreach candidate {gclk sclk} {
        if {![catch {get_timing_edges -from [get_pins u_top/$candidate] -to $pin} arcs] && [llength $arcs]} {
          set clock $candidate
        }
      }
      if {$clock eq ""} {
        error "$check_name: [get_full_name $pin] has no clock arc in the view"
      }
      dict lappend by_clock $clock $pin [get_pins u_top/$clock]
    }
    dict for {clock entries} $by_clock {
      add_group kura_tes $group $clock $entries
    }
  }
}

# Write the report
file mkdir $::env(REPORTS_DIR)
set report [open $::env(REPORTS_DIR)/${check_name}_$corner.txt w]
puts $report [join $report_lines "\n"]
close $report
if {[llength $report_lines] < 20} {
  error "$check_name: only [llength $report_lines] output groups timed"
}
exit 0
