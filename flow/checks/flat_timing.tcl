# Flat timing across the hierarchy

set check_name flat_timing
source $::env(REPO_DIR)/flow/checks/flat_design.tcl
set failures {}

# Overall worst slack
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set setup_failing [sta::endpoint_violation_count max]
set hold_failing [sta::endpoint_violation_count min]
say [format "worst setup slack %8.1f ps  tns %10.1f ps  failing endpoints %d" $setup $setup_tns $setup_failing]
say [format "worst hold slack  %8.1f ps  tns %10.1f ps  failing endpoints %d" $hold $hold_tns $hold_failing]
if {abs($setup) > 1e6 || abs($hold) > 1e6} {
  lappend failures "no constrained path found"
}
if {$setup < 0} {
  lappend failures [format "setup slack %.1f ps" $setup]
}
if {$hold < 0} {
  lappend failures [format "hold slack %.1f ps" $hold]
}

# Name the worst endpoints
foreach side {max min} {
  set end [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {$end ne ""} {
    say [format "worst %s endpoint %s (%.1f ps)" [dict get {max setup min hold} $side] \
      [get_full_name [$end pin]] [sta::time_sta_ui [$end slack]]]
  }
}

# Time register to register apart from the ports
# Port budgets here count from the mean arrival of every register, the lanes' included, so the
# paths between registers show what the hierarchy itself gives.
say [format "port budgets count from mean arrivals of gclk %.1f ps and sclk %.1f ps" \
  [mean_clock_arrival gclk] [mean_clock_arrival sclk]]
set every_register [all_registers]
foreach side {max min} {
  set end [lindex [find_timing_paths -from $every_register -to $every_register -path_delay $side \
    -group_path_count 1 -sort_by_slack] 0]
  if {$end ne ""} {
    say [format "register to register: worst %s slack %.1f ps at %s" [dict get {max setup min hold} $side] \
      [sta::time_sta_ui [$end slack]] [get_full_name [$end pin]]]
  }
}

# Sort registers by level
set levels [concat top $lanes]
set registers [dict create]
foreach level $levels {
  dict set registers $level {}
}
foreach register $every_register {
  set level top
  regexp {^(u_lane[0-3])/} [get_full_name $register] -> level
  dict lappend registers $level $register
}
foreach level $levels {
  say "$level: [llength [dict get $registers $level]] registers and SRAMs"
}

# Find the worst path of each hop
set worst [dict create]
foreach from $levels {
  set targets {}
  foreach level $levels {
    if {$level ne $from} {
      lappend targets {*}[dict get $registers $level]
    }
  }
  foreach side {max min} {
    set ends [find_timing_paths -from [dict get $registers $from] -to $targets -path_delay $side \
      -group_path_count 10000000 -endpoint_path_count 1]
    foreach end $ends {
      set to top
      regexp {^(u_lane[0-3])/} [get_full_name [$end pin]] -> to
      set slack [sta::time_sta_ui [$end slack]]
      set key [list $from $to $side]
      if {![dict exists $worst $key]} {
        dict set worst $key [list $slack 0]
      }
      lassign [dict get $worst $key] least count
      dict set worst $key [list [expr {min($least, $slack)}] [expr {$count + 1}]]
    }
  }
  puts "$check_name: hops from $from searched ([expr {[clock seconds] - $start_time}] s)"
}

# Report each hop, setup and hold
# The spine and result chain hops must have paths.
set required_hops {{top u_lane0} {u_lane0 u_lane1} {u_lane1 u_lane2} {u_lane2 u_lane3} {u_lane3 top}}
say [format "%-8s %-8s %10s %6s %10s %6s" from to setup_ps ends hold_ps ends]
foreach from $levels {
  foreach to $levels {
    if {$from eq $to} {
      continue
    }
    set hop [list $from $to]
    if {![dict exists $worst [list $from $to max]] && ![dict exists $worst [list $from $to min]]} {
      if {$hop in $required_hops} {
        say [format "%-8s %-8s no path" $from $to]
        lappend failures "no path from $from to $to"
      }
      continue
    }
    set fields {}
    foreach side {max min} {
      if {[dict exists $worst [list $from $to $side]]} {
        lassign [dict get $worst [list $from $to $side]] slack count
        lappend fields [format %.1f $slack] $count
        if {$slack < 0} {
          lappend failures [format "%s on the hop %s to %s: %.1f ps" [dict get {max setup min hold} $side] $from $to $slack]
        }
      } else {
        lappend fields - 0
      }
    }
    say [format "%-8s %-8s %10s %6s %10s %6s" $from $to {*}$fields]
  }
}

# Read the gclk arrival at each lane's clock pin
# OpenSTA has no timing node on a hierarchical pin, so read it at the cells the pin drives.
set arrivals [dict create]
foreach lane $lanes {
  set loads [get_pins -quiet -of_objects [get_nets -quiet $lane/gclk]]
  if {![llength $loads]} {
    error "$check_name: nothing inside $lane is driven by its gclk pin"
  }
  foreach load $loads {
    set name [string range [get_full_name $load] [string length $lane/] end]
    set late [get_property $load arrival_max_rise]
    set early [get_property $load arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
      error "$check_name: no gclk arrival at [get_full_name $load]"
    }
    dict set arrivals $name $lane [list $early $late]
    say [format "gclk at %s/gclk (%s): early %7.1f ps  late %7.1f ps" $lane $name $early $late]
  }
}

# Lane clock pin spread
set spread 0.0
dict for {name by_lane} $arrivals {
  if {[dict size $by_lane] != [llength $lanes]} {
    error "$check_name: $name is not driven by gclk in every lane"
  }
  foreach index {0 1} {
    set values {}
    dict for {lane pair} $by_lane {
      lappend values [lindex $pair $index]
    }
    set spread [expr {max($spread, [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values])}]
  }
}
say [format "lane clock pin spread %.1f ps, limit 10.0 ps" $spread]
if {$spread > 10.0} {
  lappend failures [format "lane clock pin spread %.1f ps" $spread]
}

# Keep the worst paths
set paths_file $::env(REPORTS_DIR)/flat_timing_${corner}_paths.txt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $paths_file
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $paths_file
say "worst paths in $paths_file, timed in [expr {[clock seconds] - $start_time}] s"
end_check $failures
