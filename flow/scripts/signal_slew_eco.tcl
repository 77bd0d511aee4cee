# Signal slew repair on the routed wires

# Upsize drivers of slow signal nets
# repair_design here has no wire estimate (EST-0027) and counted 4 of the 14 slew misses that
# the extracted wires show. A BUFx2 that drove ten AND3 over 39.5 um left 104.7 ps at SS, against
# the limit of 90 ps, in the flow and in sign-off alike (run R37). Each call moves the driver of
# every signal net with an input over the limit one step up its family's drive ladder: the same
# function and threshold voltage, the next larger drive that the flow may use.
proc signal_drive_ladder {master_name} {
  if {![regexp {^([A-Z0-9]+?)x([0-9]+)(p[0-9]+)?(f?)_(ASAP7_75t_[A-Z]+)$} $master_name -> family]} {
    return {}
  }
  set suffix [lindex [split $master_name _] end]
  set steps {}
  foreach lib_cell [get_lib_cells -quiet */${family}x*_ASAP7_75t_$suffix] {
    set name [get_name $lib_cell]
    if {![regexp "^${family}x(\[0-9\]+)(p\[0-9\]+)?(f?)_ASAP7_75t_${suffix}\$" $name -> whole fraction fast]} {
      continue
    }
    set barred 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    if {$barred && $name ne $master_name} {
      continue
    }
    set drive [expr {$whole + ($fraction eq "" ? 0.0 : "0.[string range $fraction 1 end]") + ($fast eq "" ? 0.0 : 0.01)}]
    lappend steps [list $drive $name]
  }
  return [lmap step [lsort -real -index 0 -unique $steps] {lindex $step 1}]
}

# slow_net_drivers comes from clock_slew_eco.tcl.
proc upsize_slow_signal_drivers {limit_ps} {
  set upsized {}
  dict for {name found} [slow_net_drivers $limit_ps SIGNAL] {
    lassign $found net_name slew
    set inst [[ord::get_db_block] findInst $name]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set master_name [[$inst getMaster] getName]
    set ladder [signal_drive_ladder $master_name]
    set step [lsearch $ladder $master_name]
    if {$step < 0 || $step == [llength $ladder] - 1} {
      puts [format "signal_slew: %s (%s) leaves %.1f ps on %s and has no larger drive" $name $master_name $slew $net_name]
      continue
    }
    set master [lindex $ladder [expr {$step + 1}]]
    replace_cell $name [lindex [get_lib_cells */$master] 0]
    puts [format "signal_slew: %s upsized from %s to %s for %.1f ps on %s" $name $master_name $master $slew $net_name]
    lappend upsized $name
  }
  puts "signal_slew: [llength $upsized] signal drivers upsized for inputs over $limit_ps ps"
  return $upsized
}

# Repeat until no driver moves, at most three steps
proc repair_signal_slew {limit_ps} {
  for {set pass 0} {$pass < 3} {incr pass} {
    if {![llength [upsize_slow_signal_drivers $limit_ps]]} {
      break
    }
  }
}
