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
    set transition $clock_transition
    if {[llength $clock_transition] > 1} {
      set transition [dict get $clock_transition [get_name $clock]]
    }
    foreach source [get_property $clock sources] {
      set_input_transition $transition [get_ports [get_full_name $source]]
    }
    puts "views: [get_name $clock] port driven at $transition ps"
  }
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

# Add an early arc to each clock-to-output arc
# write_timing_model gives an output the delay of its latest path alone, which reads hold too
# kindly. The early arc is the late table less the spread between the latest and earliest arrival
# at the port, which is exact where one cell drives the port. Max analysis takes the later of two
# arcs and min analysis the earlier. OpenSTA merges a second unconditional arc between the same
# pins into the first, so the early arc carries an sdf_cond label, with no when condition.
proc arrival_spread {clock port} {
  set spread [dict create]
  foreach edge {rise fall} {
    set arrivals {}
    foreach side {max min} {
      set end [lindex [find_timing_paths -from $clock -${edge}_to $port -path_delay $side] 0]
      if {$end eq ""} {
        break
      }
      lappend arrivals [sta::time_sta_ui [$end data_arrival_time]]
    }
    if {[llength $arrivals] == 2} {
      dict set spread $edge [expr {max(0.0, [lindex $arrivals 0] - [lindex $arrivals 1])}]
    }
  }
  return $spread
}

# Find each output port and clock by name
set output_ports [dict create]
foreach port [all_outputs] {
  dict set output_ports [get_full_name $port] $port
}
set clock_sources [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict lappend clock_sources [get_full_name $source] $clock
  }
}

# Move an arc's delay tables by an edge's shift, as an early arc if asked
proc shift_arc {block shifts early} {
  set table ""
  set result {}
  foreach line $block {
    regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)} $line -> table
    if {$early && [regexp {^\s*timing_type : } $line]} {
      lappend result $line [regsub {timing_type : .*$} $line {sdf_cond : "early";}]
      continue
    }
    if {$table in {cell_rise cell_fall} && [regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head values tail]} {
      set shift [dict get $shifts [dict get {cell_rise rise cell_fall fall} $table]]
      if {$shift != 0} {
        set shifted {}
        foreach value [split $values ,] {
          lappend shifted [format %.5f [expr {[string trim $value] + $shift}]]
        }
        set line "$head[join $shifted ,]$tail"
      }
    }
    lappend result $line
  }
  return $result
}

# Guards on the output arcs
# Flat timing read the lanes' earliest outputs up to 2.3 ps before their views' early arcs, and the
# latest outputs up to 5.8 ps after the views at FF (lanes) and 5.8 and 14.3 ps at SS and FF (top),
# where the clock cells' own aging derate lengthens the tree inside the arc (runs V2 and V5). Each
# guard moves its arcs by the corner's figure rounded up.
set early_guard 0.0
set late_guard 0.0
if {[info exists ::env(VIEWS_EARLY_GUARD)]} {
  set early_guard [dict get $::env(VIEWS_EARLY_GUARD) $corner]
}
if {[info exists ::env(VIEWS_LATE_GUARD)]} {
  set late_guard [dict get $::env(VIEWS_LATE_GUARD) $corner]
}
puts "views: output arcs guarded by $early_guard ps early and $late_guard ps late"

# Copy each clock-to-output arc as an early arc, and guard both
set file [open $view_file]
set lines [split [read $file] "\n"]
close $file
set output {}
set pin ""
set block {}
set depth 0
set early_arcs 0
set widest 0.0
foreach line $lines {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  if {![llength $block] && [regexp {^\s*timing\(\)\s*\{} $line]} {
    set block [list $line]
    set depth 1
    continue
  }
  if {![llength $block]} {
    lappend output $line
    continue
  }
  lappend block $line
  incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  if {$depth > 0} {
    continue
  }
  set text [join $block "\n"]
  if {![regexp {timing_type : (rising|falling)_edge;} $text] || ![regexp {related_pin : "([^"]+)";} $text -> clock_pin]} {
    lappend output {*}$block
    set block {}
    continue
  }
  if {![dict exists $output_ports $pin] || ![dict exists $clock_sources $clock_pin]} {
    error "views: no output port $pin or clock at $clock_pin"
  }
  set port [dict get $output_ports $pin]
  set drivers {}
  foreach net [get_nets -quiet $pin] {
    lappend drivers {*}[get_pins -quiet -of_objects $net -filter "direction == output"]
  }
  if {[llength $drivers] != 1} {
    error "views: output $pin has [llength $drivers] drivers, so its early arc would not be exact"
  }
  set spread [arrival_spread [dict get $clock_sources $clock_pin] $port]
  if {![dict exists $spread rise] || ![dict exists $spread fall]} {
    error "views: output $pin has a clock arc but no timed path from $clock_pin"
  }
  lappend output {*}[shift_arc $block [dict create rise $late_guard fall $late_guard] 0]
  set early_shift [dict create]
  foreach edge {rise fall} {
    dict set early_shift $edge [expr {-[dict get $spread $edge] - $early_guard}]
  }
  if {max(-[dict get $early_shift rise], -[dict get $early_shift fall]) >= 0.01} {
    lappend output {*}[shift_arc $block $early_shift 1]
    set widest [expr {max($widest, -[dict get $early_shift rise], -[dict get $early_shift fall])}]
    incr early_arcs
  }
  set block {}
}
set file [open $view_file w]
puts -nonewline $file [join $output "\n"]
close $file
puts [format "views: early arcs added to %d outputs, at most %.1f ps before the late arc" $early_arcs $widest]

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
