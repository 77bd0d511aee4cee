# Level timing views and abstract

# Read one corner's libraries
# Use one session per corner, or the fast view takes the slow clock-to-output.
source $::env(PLATFORM_TCL)
set corner $::env(SIGNOFF_CORNER)
set corner_libs [dict get [list SS $::env(WC_NLDM_LIB_FILES) TT $::env(TC_NLDM_LIB_FILES) FF $::env(BC_NLDM_LIB_FILES)] $corner]
foreach lib_file $::env(ADDITIONAL_LIBS) {
  set corner_file [string map [list _SS.lib _$corner.lib] $lib_file]
  if {[file exists $corner_file]} {
    set lib_file $corner_file
  }
  lappend corner_libs $lib_file
}
foreach lib_file $corner_libs {
  read_liberty $lib_file
}

# Open the level with its constraints
# WRITE_VIEWS drops the input drivers, which would add the clock port's driving cell to every arc,
# and the derates, which the parent applies.
read_db $::env(VIEWS_DB)
if {$::env(VIEWS_SPEF) ne ""} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  read_spef $::env(VIEWS_SPEF)
} else {
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# Drive clock ports at the parent's slew
# The view's check arcs are scalars, so the parent's clock pin slew never reaches them.
if {[info exists ::env(VIEWS_CLOCK_TRANSITION)]} {
  set clock_transition [dict get $::env(VIEWS_CLOCK_TRANSITION) $corner]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set_input_transition $clock_transition [get_ports [get_full_name $source]]
    }
  }
  puts "views: clock ports driven at $clock_transition ps"
}

# Write the Liberty view and abstract
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir
set view_file $views_dir/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $view_file
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$::env(DESIGN_NAME).lef
}
puts "views: $::env(DESIGN_NAME)_$corner.lib written"

# Add the level's derates to the check arcs
# write_timing_model ignores set_timing_derate (probe Q12), and the parent derates only delay arcs.
# The change in each input's requirement is counted from its own arrival, which the derates move.
if {[info exists ::env(VIEWS_CHECK_DERATES)]} {
  set data_inputs [all_inputs -no_clocks]
  proc port_requirements {ports} {
    set requirements [dict create]
    foreach port $ports {
      set pin [sta::get_port_pin $port]
      foreach edge {rise fall} {
        set hold_slack [get_property $pin slack_min_$edge]
        set hold_arrival [get_property $pin arrival_min_$edge]
        set setup_slack [get_property $pin slack_max_$edge]
        set setup_arrival [get_property $pin arrival_max_$edge]
        set name [get_full_name $port]
        if {[string is double -strict $hold_slack] && abs($hold_slack) < 1e6} {
          dict set requirements $name min $edge [expr {$hold_arrival - $hold_slack}]
        }
        if {[string is double -strict $setup_slack] && abs($setup_slack) < 1e6} {
          dict set requirements $name max $edge [expr {-$setup_arrival - $setup_slack}]
        }
      }
    }
    return $requirements
  }
  set plain [port_requirements $data_inputs]
  source $::env(REPO_DIR)/flow/constraints/derate.tcl
  set derated [port_requirements $data_inputs]

  # Rewrite the check values
  set file [open $view_file]
  set lines [split [read $file] "\n"]
  close $file
  set pin ""
  set side ""
  set changed 0
  set largest 0.0
  set output {}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set side ""
    } elseif {[regexp {timing_type : (hold|setup)_rising;} $line -> kind]} {
      set side [dict get {hold min setup max} $kind]
    } elseif {[regexp {^\s*(rise|fall)_constraint} $line -> edge]} {
    } elseif {$side ne "" && [regexp {^(\s*values\(")([-0-9.eE]+)("\);.*)$} $line -> head value tail]} {
      if {![dict exists $plain $pin $side $edge] || ![dict exists $derated $pin $side $edge]} {
        error "views: pin $pin has a $side check but no timed path for $edge data"
      }
      set added [expr {[dict get $derated $pin $side $edge] - [dict get $plain $pin $side $edge]}]
      set line [format "%s%.5f%s" $head [expr {$value + $added}] $tail]
      set largest [expr {max($largest, $added)}]
      incr changed
    }
    lappend output $line
  }
  if {!$changed} {
    error "views: no check arc found in $view_file"
  }
  set file [open $view_file w]
  puts -nonewline $file [join $output "\n"]
  close $file
  puts [format "views: derates added to %d check values, at most %.1f ps" $changed $largest]
}

# Report the clock window for the parent's clock balance
# Each sink counts at the midpoint of its early and late arrival.
if {[info exists ::env(VIEWS_CHECK_DERATES)]} {
  set window_file [open $views_dir/$::env(DESIGN_NAME)_${corner}_clock.txt w]
  puts $window_file [format "%-6s %-4s %8s %8s %8s %8s" clock corner sinks port_ps low_ps high_ps]
  foreach clock [all_clocks] {
    set port_pin [lindex [get_property $clock sources] 0]
    set port_arrival [expr {([get_property $port_pin arrival_min_rise] + [get_property $port_pin arrival_max_rise]) / 2.0}]
    set arrivals {}
    foreach sink [all_registers -clock_pins -clock $clock] {
      lappend arrivals [expr {([get_property $sink arrival_min_rise] + [get_property $sink arrival_max_rise]) / 2.0}]
    }
    if {![llength $arrivals]} {
      error "views: [get_name $clock] reaches no register"
    }
    set line [format "%-6s %-4s %8d %8.1f %8.1f %8.1f" [get_name $clock] $corner [llength $arrivals] $port_arrival \
      [expr {[tcl::mathfunc::min {*}$arrivals] - $port_arrival}] [expr {[tcl::mathfunc::max {*}$arrivals] - $port_arrival}]]
    puts $window_file $line
    puts "views: $line"
  }
  close $window_file
}
