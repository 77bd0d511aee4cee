# Clock skew and insertion delay across the hierarchy

set check_name hier_clock
source $::env(REPO_DIR)/flow/checks/flat_design.tcl
set failures {}
set skew_limit 100.0
set insertion_limit 600.0

# Check each clock domain at every sink
# A sink's arrival is the midpoint of its early and late rising arrival, derates included.
foreach clock {gclk sclk} {
  set sinks [all_registers -clock_pins -clock [get_clocks $clock]]
  if {![llength $sinks]} {
    lappend failures "$clock reaches no register"
    continue
  }
  set groups [dict create]
  set all {}
  foreach pin $sinks {
    set name [get_full_name $pin]
    set level top
    regexp {^(u_lane[0-3])/} $name -> level
    set kind flops
    if {[get_property [get_cells -of_objects $pin] is_memory]} {
      set kind SRAMs
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
      lappend failures "$clock has no arrival at $name"
      continue
    }
    set arrival [expr {($early + $late) / 2.0}]
    dict lappend groups "$level $kind" $arrival
    lappend all $arrival
  }

  # Figures by level
  dict for {group values} $groups {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    say [format "%s %-14s %6d sinks  min %6.1f  max %6.1f  mean %6.1f ps" $clock $group [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]
  }
  set low [tcl::mathfunc::min {*}$all]
  set high [tcl::mathfunc::max {*}$all]
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set skew [expr {$high - $low}]
  say [format "%s all %6d sinks  min %6.1f  max %6.1f  mean %6.1f ps  skew %6.1f ps (limit %.0f)  insertion %6.1f ps (limit %.0f)" \
    $clock [llength $all] $low $high $mean $skew $skew_limit $high $insertion_limit]
  if {$skew > $skew_limit} {
    lappend failures [format "%s skew %.1f ps" $clock $skew]
  }
  if {$high > $insertion_limit} {
    lappend failures [format "%s insertion %.1f ps" $clock $high]
  }
}

say "measured in [expr {[clock seconds] - $start_time}] s"
end_check $failures
