# Clock balance on the routed wires

# Delay early gclk trees on the extracted wires
# Trees balanced on placement estimates came out of the route 50 to 75 ps apart (run R10H2).
source $::env(REPO_DIR)/flow/scripts/clock_tree_procs.tcl
set balance_window $::env(CLOCK_BALANCE_WINDOW)
set balance_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

# Measure gclk arrivals at SS
# Take registers midway between early and late, as the port budgets do, and read SRAM clock pins
# one by one, since they are not registers there.
proc balance_arrivals {} {
  set_propagated_clock [all_clocks]
  set times [dict create]
  set pins [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] gclk] {
    set name [string map {\\ ""} [get_full_name $pin]]
    dict set times $name [expr {[dict get $corners SS] * 1e12}]
    dict set pins $name $pin
  }
  set latest [tcl::mathfunc::max {*}[dict values $times]]
  foreach cell [get_cells -hierarchical *] {
    if {![get_property $cell is_memory] || [get_property $cell ref_name] eq "kura_lane"} {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
      if {![string match *clk [get_property $pin lib_pin_name]]} {
        continue
      }
      set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      if {[dict exists $found gclk SS]} {
        set latest [expr {max($latest, [dict get $found gclk SS] * 1e12)}]
      }
    }
  }
  return [list $times $pins $latest]
}

# List tree roots and their registers
proc balance_groups {} {
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "gclk_*_tap" [$inst getName]]} {
      set input [$inst findITerm A]
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
      set input [$inst findITerm CLK]
    } else {
      continue
    }
    set registers [lmap name [tree_registers [[$inst getFirstOutput] getNet]] {string map {\\ ""} $name}]
    lappend groups [list [$inst getName] $input $registers]
  }
  return $groups
}

# Buffer registers far out on branch nets
# A register 67.3 um out on a net that drives clock buffers broke the clock slew limit (run R11).
# A BUFx2 beside it takes the long wire on its input, whose limit is 90 ps.
set balance_cells 0
set dbu [$block getDbUnitsPerMicron]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set buffers 0
  set registers {}
  foreach iterm [$net getITerms] {
    set master_name [[[$iterm getInst] getMaster] getName]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[regexp {^(BUF|INV)} $master_name]} {
      incr buffers
    } elseif {[string match SDFH* $master_name]} {
      lappend registers $iterm
    }
  }
  if {$driver eq "" || !$buffers} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  foreach iterm $registers {
    lassign [$iterm getAvgXY] found x y
    set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
    if {$distance > 30.0} {
      puts [format "clock_balance: register %s on branch net %s, %.1f um from its driver, buffered" \
        [[$iterm getInst] getName] [$net getName] $distance]
      delay_pin $block $iterm $balance_master [regsub -all {[^A-Za-z0-9_]} [[$iterm getInst] getName] _]_clock_branch
      incr balance_cells
    }
  }
}

# Take balance buffers off late sclk taps
# Remove a chain's last buffer while the tap's latest register is over CLOCK_BALANCE_SCLK_LATE
# after the sclk mean, since the tree stage's chains left a port register late (run R16).
proc sclk_times {} {
  set_propagated_clock [all_clocks]
  set times [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] sclk] {
    dict set times [string map {\\ ""} [get_full_name $pin]] [expr {[dict get $corners SS] * 1e12}]
  }
  return $times
}
set ::clock_balance_nets {}

# The last balance buffer ahead of a tap, or "" where its chain is used up
proc tap_chain_buffer {tap} {
  set driver ""
  foreach iterm [[[$tap findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || ![string match "[$tap getName]_balance_*" [[$driver getInst] getName]]} {
    return ""
  }
  return [$driver getInst]
}

# The latest of a tap's registers in a dict of arrivals
proc tap_latest {registers times} {
  set latest -1e9
  foreach register $registers {
    if {[dict exists $times $register]} {
      set latest [expr {max($latest, [dict get $times $register])}]
    }
  }
  return $latest
}

# Take a tap's last balance buffer out and join the tap to the buffer's input net
proc remove_tap_buffer {tap buffer} {
  set tap_input [$tap findITerm A]
  set feed [$tap_input getNet]
  set input_net [[$buffer findITerm A] getNet]
  $tap_input disconnect
  [$buffer findITerm A] disconnect
  [$buffer findITerm Y] disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $feed
  $tap_input connect $input_net
  if {[$input_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$input_net getWire]
  }
  lappend ::clock_balance_nets $input_net
}

if {[info exists ::env(CLOCK_BALANCE_SCLK_LATE)]} {
  foreach tap [$block getInsts] {
    if {![string match "sclk_*_tap" [$tap getName]]} {
      continue
    }
    set registers [lmap name [tree_registers [[$tap getFirstOutput] getNet]] {string map {\\ ""} $name}]
    for {set step 0} {$step < 8} {incr step} {
      set buffer [tap_chain_buffer $tap]
      if {$buffer eq ""} {
        break
      }
      set times [sclk_times]
      set total 0.0
      foreach time [dict values $times] {
        set total [expr {$total + $time}]
      }
      set mean [expr {$total / [dict size $times]}]
      set latest_register [tap_latest $registers $times]
      if {$latest_register - $mean <= $::env(CLOCK_BALANCE_SCLK_LATE)} {
        break
      }
      set buffer_name [$buffer getName]
      remove_tap_buffer $tap $buffer
      puts [format "clock_balance: %s registers up to %.1f ps at SS, %.1f ps after the sclk mean, balance buffer %s taken out" \
        [$tap getName] $latest_register [expr {$latest_register - $mean}] $buffer_name]
    }
  }
}

lassign [balance_arrivals] times pins latest

# Delay the lane tree while it leads
# Add a BUFx2 ahead of the lanes' root only while it narrows the span of both levels, and take
# it out where setup at SS falls under CLOCK_BALANCE_SETUP_FLOOR (runs R11 and R15, probe Q8).
proc lane_window {lane_low_ps lane_high_ps {corner SS}} {
  set low 1e9
  set high -1e9
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "kura_lane"} {
      continue
    }
    set pin [get_pins [[$inst findITerm gclk] getName]]
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set arrival [expr {[dict get $found gclk $corner] * 1e12}]
    set low [expr {min($low, $arrival + $lane_low_ps)}]
    set high [expr {max($high, $arrival + $lane_high_ps)}]
  }
  return [list $low $high]
}
proc worst_setup_ps {} {
  return [expr {[sta::worst_slack_scene [sta::find_scene SS] max] * 1e12}]
}

# Read the lane's clock window from its views
proc read_lane_window {corner} {
  set path [string map [list _SS_ _${corner}_] $::env(LANE_CLOCK_WINDOW)]
  set report [open $path]
  set window ""
  while {[gets $report line] >= 0} {
    lassign $line clock line_corner sinks port low high
    if {$clock eq "gclk" && $line_corner eq $corner} {
      set window [list $low $high]
    }
  }
  close $report
  if {$window eq ""} {
    error "clock_balance: no gclk line at $corner in $path"
  }
  return $window
}
if {[info exists ::env(LANE_CLOCK_WINDOW)]} {
  lassign [read_lane_window SS] lane_low_ps lane_high_ps
  puts [format "clock_balance: lane sinks %.1f to %.1f ps after its clock pin at SS" $lane_low_ps $lane_high_ps]
  set setup_floor $::env(CLOCK_BALANCE_SETUP_FLOOR)
  set lane_root [[$block findInst lane_clock_root] findITerm A]
  for {set step 0} {$step < 3} {incr step} {
    lassign [lane_window $lane_low_ps $lane_high_ps] lane_low lane_high
    set floor [expr {$latest - $balance_window}]
    set target [expr {max($floor, [tcl::mathfunc::min {*}[dict values $times]])}]
    puts [format "clock_balance: lanes %.1f to %.1f ps at SS, top's latest sink %.1f ps, floor %.1f ps, target %.1f ps" \
      $lane_low $lane_high $latest $floor $target]
    set span [expr {max($latest, $lane_high) - min($target, $lane_low)}]
    set delayed_span [expr {max($latest, $lane_high + 20.0) - min($target, $lane_low + 20.0)}]
    if {$lane_low >= $target || $delayed_span >= $span} {
      break
    }
    set setup_before [worst_setup_ps]
    set name lane_clock_balance_$step
    delay_pin $block $lane_root $balance_master $name
    set setup_after [worst_setup_ps]
    if {$setup_after < $setup_floor && $setup_after < $setup_before} {
      # Take the buffer out again
      set buffer [$block findInst $name]
      set net [$block findNet ${name}_net]
      set feed [[$buffer findITerm A] getNet]
      $lane_root disconnect
      [$buffer findITerm A] disconnect
      [$buffer findITerm Y] disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      $lane_root connect $feed
      puts [format "clock_balance: lane delay %d taken out, worst setup %.1f ps against %.1f ps before" \
        $step $setup_after $setup_before]
      break
    }
    puts [format "clock_balance: lanes delayed by %s, worst setup %.1f ps (%.1f ps before)" $name $setup_after $setup_before]
    incr balance_cells
  }
  foreach corner {SS FF} {
    lassign [read_lane_window $corner] low_ps high_ps
    lassign [lane_window $low_ps $high_ps $corner] lane_low lane_high
    puts [format "clock_balance: lanes estimated at %.1f to %.1f ps at %s" $lane_low $lane_high $corner]
  }
}

set floor [expr {$latest - $balance_window}]
puts [format "clock_balance: latest gclk sink %.1f ps at SS, floor %.1f ps, earliest register %.1f ps" \
  $latest $floor [tcl::mathfunc::min {*}[dict values $times]]]

# Delay whole trees under the floor
# Leave a tree whose latest register would pass the latest sink by one buffer (about 20 ps).
set groups [balance_groups]
for {set round 0} {$round < 4} {incr round} {
  set delayed 0
  foreach group $groups {
    lassign $group name input registers
    set values {}
    foreach register $registers {
      if {[dict exists $times $register]} {
        lappend values [dict get $times $register]
      }
    }
    if {![llength $values]} {
      continue
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    if {$low < $floor && $high + 20.0 < $latest} {
      puts [format "clock_balance: round %d, %s (%d registers, %.1f to %.1f ps) delayed" $round $name [llength $values] $low $high]
      delay_pin $block $input $balance_master [regsub -all {[^A-Za-z0-9_]} $name _]_clock_balance_$round
      incr delayed
    }
  }
  incr balance_cells $delayed
  if {!$delayed} {
    break
  }
  lassign [balance_arrivals] times pins latest
}

# Delay registers still under the floor
for {set round 0} {$round < 3} {incr round} {
  set delayed 0
  dict for {name time} $times {
    if {$time < $floor} {
      set iterm [sta::sta_to_db_pin [dict get $pins $name]]
      puts [format "clock_balance: round %d, register %s at %.1f ps delayed" $round $name $time]
      delay_pin $block $iterm $balance_master [regsub -all {[^A-Za-z0-9_]} [[$iterm getInst] getName] _]_clock_balance_pin_$round
      incr delayed
    }
  }
  incr balance_cells $delayed
  if {!$delayed} {
    break
  }
  lassign [balance_arrivals] times pins latest
}
puts [format "clock_balance: %d delay buffers, registers now %.1f to %.1f ps, latest sink %.1f ps" \
  $balance_cells [tcl::mathfunc::min {*}[dict values $times]] [tcl::mathfunc::max {*}[dict values $times]] $latest]

# Take balance buffers off late gclk taps
# Registers on port paths must sit within 5% of the period of the mean arrival at every corner.
# The tree stage's chain of 18 BUFx2 ahead of gclk_strip_3_tap left its scan stages 55.6 ps after
# the gclk mean at SS, over sign-off's 55.55 ps (run R37). Remove a chain's last buffer (about
# 20 ps) while the tap's latest register is over CLOCK_BALANCE_GCLK_LATE after the mean, and put
# it back where setup at SS falls under CLOCK_BALANCE_SETUP_FLOOR.
if {[info exists ::env(CLOCK_BALANCE_GCLK_LATE)]} {
  set setup_floor $::env(CLOCK_BALANCE_SETUP_FLOOR)
  foreach tap [$block getInsts] {
    if {![string match "gclk_*_tap" [$tap getName]]} {
      continue
    }
    set registers [lmap name [tree_registers [[$tap getFirstOutput] getNet]] {string map {\\ ""} $name}]
    for {set step 0} {$step < 4} {incr step} {
      set buffer [tap_chain_buffer $tap]
      if {$buffer eq ""} {
        break
      }
      lassign [balance_arrivals] times pins latest
      set mean [mean_clock_arrival gclk SS]
      set latest_register [tap_latest $registers $times]
      if {$latest_register - $mean <= $::env(CLOCK_BALANCE_GCLK_LATE)} {
        break
      }
      set setup_before [worst_setup_ps]
      set buffer_name [$buffer getName]
      remove_tap_buffer $tap $buffer
      set setup_after [worst_setup_ps]
      if {$setup_after < $setup_floor && $setup_after < $setup_before} {
        delay_pin $block [$tap findITerm A] $balance_master $buffer_name
        puts [format "clock_balance: %s kept %s, worst setup %.1f ps without it against %.1f ps" \
          [$tap getName] $buffer_name $setup_after $setup_before]
        break
      }
      puts [format "clock_balance: %s registers up to %.1f ps at SS, %.1f ps after the gclk mean, balance buffer %s taken out, worst setup %.1f ps" \
        [$tap getName] $latest_register [expr {$latest_register - $mean}] $buffer_name $setup_after]
    }
  }
  lassign [balance_arrivals] times pins latest
  puts [format "clock_balance: gclk mean %.1f ps at SS, registers %.1f to %.1f ps" [mean_clock_arrival gclk SS] \
    [tcl::mathfunc::min {*}[dict values $times]] [tcl::mathfunc::max {*}[dict values $times]]]
}
