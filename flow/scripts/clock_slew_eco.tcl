# Clock slew repair on the routed wires

# Split clock nets whose largest driver leaves slow inputs
# The ECO rounds upsize a clock buffer's driver up to BUFx24, and a leaf net of 17 BUFx12f over
# 42 um still reached 104 ps at FF (run R34). A second BUFx24 on the same feed takes the sinks on
# the far side of the median, so both halves keep about the same insertion delay.
proc split_slow_clock_nets {limit_ps} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

  # Find drivers at the top of the ladder with a slow buffer input
  # A net is split once a round, since its parasitics stay those of the whole net until the
  # round's route.
  set slow [dict create]
  foreach pin [get_pins -quiet */A] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit_ps} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    if {[dict exists $::clock_split_nets [$net getName]]} {
      continue
    }
    if {[set first [$net getFirstOutput]] ne "NULL" && [clock_slew_kept [[$first getInst] getName]]} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] eq "BUFx24_ASAP7_75t_L"} {
        dict set slow [$net getName] $other
      }
    }
  }

  set touched {}
  set split_count 0
  dict for {net_name driver_iterm} $slow {
    set net [$block findNet $net_name]
    set driver [$driver_iterm getInst]
    set feed [[$driver findITerm A] getNet]
    lassign [$driver getLocation] driver_x driver_y

    # Cut the sinks at the median of the longer side of their box
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list $iterm $x $y]
      }
    }

    # A net with one sink can't be split: each half must keep a sink, so that the far group is
    # never empty and neither driver is left without a load
    if {[llength $sinks] < 2} {
      dict set ::clock_split_nets $net_name 1
      puts "clock_split: $net_name has fewer than two sinks and is not split"
      continue
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set axis [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])
                    > ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) ? 2 : 1}]
    set sorted [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    set low [lrange $sorted 0 [expr {$half - 1}]]
    set high [lrange $sorted $half end]
    set driver_position [expr {$axis == 2 ? $driver_y : $driver_x}]
    set median [lindex $sorted $half $axis]
    set far [expr {$driver_position < $median ? $high : $low}]

    # Place a second driver at the far group's centre and move the group onto it
    set centre_x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap sink $far {lindex $sink 1}]]] / [llength $far])}]
    set centre_y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap sink $far {lindex $sink 2}]]] / [llength $far])}]
    set name "[$driver getName]_split"
    for {set index 1} {[$block findInst $name] ne "NULL"} {incr index} {
      set name "[$driver getName]_split_$index"
    }
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $centre_x $centre_y
    $buffer setPlacementStatus PLACED
    set split_net [odb::dbNet_create $block ${name}_net]
    $split_net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $split_net
    foreach sink $far {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $split_net
    }
    dict set ::clock_split_nets $net_name 1
    dict set ::clock_split_nets [$split_net getName] 1
    incr split_count
    puts [format "clock_split: %s split, %d of %d sinks to %s at (%.1f, %.1f) um" $net_name \
      [llength $far] [llength $sinks] $name [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}]]
    lappend touched $net $split_net $feed

    # Upsize the feed's driver for the second BUFx24
    # The timer reads the feed on its old wires, without the new input, so an ICGx2 that fed a
    # split pair was left at 70.5 ps at SS (trial C2).
    set feed_driver [$feed getFirstOutput]
    if {$feed_driver ne "NULL"} {
      step_up_clock_driver [$feed_driver getInst]
    }
  }
  puts "clock_split: $split_count of [dict size $slow] slow clock nets split for buffer inputs over $limit_ps ps"
  return $touched
}

# Drivers of the nets of one type with an input over a slew limit
# Each instance name maps to its net's name and the net's worst input slew. A net counts as a
# clock net when the timer's clock reaches it, since the nets behind the clock gates can carry
# the signal type of their enables.
proc slow_net_drivers {limit_ps sig_type} {
  set drivers [dict create]
  foreach pin [get_pins -quiet -hierarchical * -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit_ps} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
      continue
    }
    set on_clock [expr {[$net getSigType] eq "CLOCK" || [llength [get_property $pin clocks]] > 0}]
    if {$on_clock != ($sig_type eq "CLOCK")} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set name [[$other getInst] getName]
        if {[dict exists $drivers $name]} {
          set slew [expr {max($slew, [lindex [dict get $drivers $name] 1])}]
        }
        dict set drivers $name [list [$net getName] $slew]
      }
    }
  }
  return $drivers
}

# Whether a clock cell is kept as built (CLOCK_SLEW_KEEP, a list of name patterns)
# The top's trunk roots, repeaters and taps set its port registers' clock arrival, and the clock
# balance trims the taps before these edits. In trial C4 the sclk trunk, upsized and split here,
# left one sclk port register 56.2 ps after their mean at SS, over sign-off's window of 45.45 ps.
proc clock_slew_kept {name} {
  if {![info exists ::env(CLOCK_SLEW_KEEP)]} {
    return 0
  }
  foreach pattern $::env(CLOCK_SLEW_KEEP) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Move one clock driver a step up its ladder
# Clock gates have their own ladder, since a gate's output drives the first buffers of its branch,
# and an ICGx1 left them at 73.8 ps at SS against the clock-path limit of 50 ps (run R43).
# Returns 1 when the driver was upsized.
proc step_up_clock_driver {inst} {
  if {[clock_slew_kept [$inst getName]]} {
    puts "clock_slew: [$inst getName] is kept as built"
    return 0
  }
  set ladders {
    {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
    {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R}
  }
  set master_name [[$inst getMaster] getName]
  set ladder {}
  foreach candidate $ladders {
    if {[lsearch $candidate $master_name] >= 0} {
      set ladder $candidate
    }
  }
  set step [lsearch $ladder $master_name]
  if {$step < 0 || $step == [llength $ladder] - 1} {
    puts "clock_slew: [$inst getName] ($master_name) is at the top of its ladder"
    return 0
  }
  set master [lindex $ladder [expr {$step + 1}]]

  # Free a fixed gate, so that the legalizer can make room for its larger cell
  if {[$inst getPlacementStatus] eq "FIRM" || [$inst getPlacementStatus] eq "FIXED"} {
    $inst setPlacementStatus PLACED
  }
  replace_cell [$inst getName] [lindex [get_lib_cells */$master] 0]
  puts "clock_slew: [$inst getName] upsized to $master"
  return 1
}

# Upsize the drivers of clock nets with a slow input
# A BUFx2 that the clock balance puts ahead of a tap also drives the output SRAMs' clock gates
# 65 um away, at 110 ps at SS (run R34). Each call moves such a driver one step up its ladder.
proc upsize_slow_clock_drivers {limit_ps} {
  set touched {}
  dict for {name found} [slow_net_drivers $limit_ps CLOCK] {
    set net_name [lindex $found 0]
    if {[step_up_clock_driver [[ord::get_db_block] findInst $name]]} {
      lappend touched [[ord::get_db_block] findNet $net_name]
    }
  }
  puts "clock_slew: [llength $touched] clock drivers upsized for inputs over $limit_ps ps"
  return $touched
}

# Give each slow clock port one buffer beside its pin
# The SDC drives every input through a BUFx4, and the lane's gclk pin fed two BUFx16f, one of them
# halfway to a far load, at 52.6 ps at SS (run R43). The new buffer takes all the port's loads, so
# the port net is a few microns long and every register moves later by the same buffer delay.
proc buffer_clock_ports {master_name limit_ps} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set dbu [$block getDbUnitsPerMicron]
  set touched {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      set slew [get_property $source slew_max]
      if {$bterm eq "NULL" || [set net [$bterm getNet]] eq "NULL" || $slew eq "" || $slew <= $limit_ps} {
        continue
      }
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] == 0} {
        continue
      }
      set pin_box [$bterm getBBox]
      set core [$block getCoreArea]
      set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
      set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
      set name "[$net getName]_input_buffer"
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set buffer_net [odb::dbNet_create $block ${name}_net]
      $buffer_net setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $buffer_net
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $buffer_net
      }
      puts [format "clock_port: %s at %.1f ps drives its %d loads through %s at (%.1f, %.1f) um" [$net getName] \
        $slew [llength $loads] $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      lappend touched $net $buffer_net
    }
  }
  return $touched
}
