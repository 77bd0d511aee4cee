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
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] eq "BUFx24_ASAP7_75t_L"} {
        dict set slow [$net getName] $other
      }
    }
  }

  set touched {}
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
    puts [format "clock_split: %s split, %d of %d sinks to %s at (%.1f, %.1f) um" $net_name \
      [llength $far] [llength $sinks] $name [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}]]
    lappend touched $net $split_net $feed
  }
  puts "clock_split: [dict size $slow] clock nets split for buffer inputs over $limit_ps ps"
  return $touched
}

# Drivers of the nets of one type with an input over a slew limit
# Each instance name maps to its net's name and the net's worst input slew.
proc slow_net_drivers {limit_ps sig_type} {
  set drivers [dict create]
  foreach pin [get_pins -quiet -hierarchical * -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit_ps} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL" || [$net getSigType] ne $sig_type} {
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

# Upsize clock drivers below BUFx24 that leave a slow input
# A BUFx2 that the clock balance puts ahead of a tap also drives the output SRAMs' clock gates
# 65 um away, at 110 ps at SS (run R34). Each call moves such a driver one step up its ladder.
proc upsize_slow_clock_drivers {limit_ps} {
  set ladder {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L
    BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
  set touched {}
  dict for {name found} [slow_net_drivers $limit_ps CLOCK] {
    set net_name [lindex $found 0]
    set inst [[ord::get_db_block] findInst $name]
    set step [lsearch $ladder [[$inst getMaster] getName]]
    if {$step < 0 || $step == [llength $ladder] - 1} {
      continue
    }
    set master [lindex $ladder [expr {$step + 1}]]
    replace_cell $name [lindex [get_lib_cells */$master] 0]
    puts "clock_slew: $name upsized to $master for $net_name"
    lappend touched [[ord::get_db_block] findNet $net_name]
  }
  puts "clock_slew: [llength $touched] clock drivers upsized for inputs over $limit_ps ps"
  return $touched
}
