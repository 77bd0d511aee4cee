# Scan chains by location

# Chain ports of each level, by clock
# Lane k of the top owns its scan ports 14 k to 14 k + 13, which the lane stitches itself.
set chain_ports [dict get {
  kura_lane {gclk {0 13}}
  kura_tes {gclk {56 65} sclk {66 66}}
} $::env(DESIGN_NAME)]
set max_chain_length 500
set end_stages [dict get {kura_lane 0 kura_tes 1} $::env(DESIGN_NAME)]
set band_height 20.0
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [$db findMaster [lindex $::env(MIN_BUF_CELL_AND_PORTS) 0]]

# Trace a clock pin to its port
proc clock_root {net} {
  for {set depth 0} {$depth < 20} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Find the flop a net feeds
# The second stage of a synchronizer takes the first stage's QN through its reset gate.
proc next_stage {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next_nets {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match SDFH* $master_name]} {
          if {[[$iterm getMTerm] getName] eq "D"} {
            return $inst
          }
          continue
        }
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend next_nets [$output getNet]
        }
      }
    }
    set nets $next_nets
  }
  return ""
}

# Sort the scan flops by clock
# A lane chain's input stage at the top passes its port on in shift mode as in func mode: its
# scan input takes its data input's net, and it joins no chain.
set flops_by_clock [dict create]
set input_stages [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[regexp {^scan_in_stage\\?\[([0-9]+)\\?\]} [$inst getName] -> stage_port]} {
    [$inst findITerm SI] disconnect
    [$inst findITerm SI] connect [[$inst findITerm D] getNet]
    dict set input_stages $stage_port [$inst getName]
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $chain_ports $root]} {
    error "scan_stitch: flop [$inst getName] is clocked from '$root', which has no chain"
  }
  dict lappend flops_by_clock $root $inst
}

set expected_stages [dict get {kura_lane 0 kura_tes 56} $::env(DESIGN_NAME)]
if {[dict size $input_stages] != $expected_stages} {
  error "scan_stitch: [dict size $input_stages] lane chain input stages found, $expected_stages expected"
}

# Keep each synchronizer's first stage just ahead of its second
# A first stage must drive nothing but its second stage, so no chain may end on it.
set follower [dict create]
set followed [dict create]
foreach inst [$block getInsts] {
  if {![regexp {(^|\.)meta(\$|\[|$)} [$inst getName]]} {
    continue
  }
  set stage [next_stage [[$inst findITerm QN] getNet]]
  if {$stage eq ""} {
    error "scan_stitch: no second stage found after [$inst getName]"
  }
  dict set follower [$inst getName] $stage
  dict set followed [$stage getName] 1
}

# Group flops into units
proc unit_place {unit} {
  set box [[lindex $unit 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Build chains by clock
set chains {}
dict for {clock flops} $flops_by_clock {
  lassign [dict get $chain_ports $clock] first_port last_port
  set chain_count [expr {$last_port - $first_port + 1}]
  set units {}
  foreach inst $flops {
    if {[dict exists $followed [$inst getName]]} {
      continue
    }
    if {[dict exists $follower [$inst getName]]} {
      set unit [list $inst [dict get $follower [$inst getName]]]
    } else {
      set unit [list $inst]
    }
    set clock_net [[[lindex $unit 0] findITerm CLK] getNet]
    lappend units [concat [unit_place $unit] [list [$clock_net getName] $unit]]
  }
  set length [expr {int(ceil(double([llength $flops]) / $chain_count))}]
  # Warn on overlong chains
  if {$length > $max_chain_length} {
    puts "scan_stitch: warning: $clock has [llength $flops] flops, so its $chain_count chains hold up to $length, over $max_chain_length"
  }

  # Cut one column a chain, west to east
  set units [lsort -integer -index 0 $units]
  set start 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set target [expr {int(round(double([llength $flops]) * ($chain + 1) / $chain_count))}]
    set column {}
    set count $start
    while {[llength $units] && ($count < $target || $chain == $chain_count - 1)} {
      set unit [lindex $units 0]
      set units [lrange $units 1 end]
      lappend column $unit
      incr count [llength [lindex $unit 3]]
    }
    set start $count

    # Run down the column's west half and back up its east half, so both ends are north
    # Flops of one clock branch follow each other, which spares hold buffers on the shift paths.
    set half [expr {[llength $column] / 2}]
    set order {}
    foreach part [list [lrange $column 0 [expr {$half - 1}]] [lrange $column $half end]] direction {-decreasing -increasing} {
      set bands [dict create]
      foreach unit $part {
        dict lappend bands [expr {int([lindex $unit 1] / ($band_height * $dbu))}] $unit
      }
      foreach band [lsort -integer $direction [dict keys $bands]] {
        set sorted [lsort -integer $direction -index 1 [dict get $bands $band]]
        foreach unit [lsort -index 2 $sorted] {
          lappend order {*}[lindex $unit 3]
        }
      }
    }
    lappend chains [list [expr {$first_port + $chain}] $clock $order]
  }
}

# Find or make a flop's QN net
proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_link_[$inst getName]"]
    $iterm connect $net
  }
  return $net
}

# Stitch and list each chain
set chain_report [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach chain $chains {
  lassign $chain port clock order
  set in_port [$block findBTerm "scan_in\[$port\]"]
  set out_port [$block findBTerm "scan_out\[$port\]"]
  set in_net [$in_port getNet]
  set first [lindex $order 0]

  # Buffer the scan input
  set pin_box [$in_port getBBox]
  set core [$block getCoreArea]
  set pin_x [expr {max([$core xMin], min([$core xMax], [$pin_box xMin]))}]
  set pin_y [expr {max([$core yMin], min([$core yMax] - [$buffer_master getHeight], [$pin_box yMin]))}]
  set buffer [odb::dbInst_create $block $buffer_master "scan_input_$port"]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set link [odb::dbNet_create $block "scan_input_net_$port"]
  [$buffer findITerm A] connect $in_net
  [$buffer findITerm Y] connect $link
  [$first findITerm SI] disconnect
  [$first findITerm SI] connect $link

  # Link QN to the next SI
  set previous $first
  foreach inst [lrange $order 1 end] {
    [$inst findITerm SI] disconnect
    [$inst findITerm SI] connect [output_net $block $previous]
    set previous $inst
  }

  # End a top chain on a stage flop at the scan pins
  # A top chain can end 350 um from its pins, beyond the port budget, so a flop beside the pins
  # takes the last flop's state through both D and SI and drives the port.
  if {$end_stages} {
    set stage [odb::dbInst_create $block [$previous getMaster] "scan_out_stage_$port"]
    set out_box [$out_port getBBox]
    set stage_x [expr {max([$core xMin], min([$core xMax] - [[$previous getMaster] getWidth], [$out_box xMin]))}]
    $stage setLocation $stage_x [expr {[$core yMax] - round(1.08 * $dbu)}]
    $stage setPlacementStatus PLACED
    [$stage findITerm CLK] connect [[$block findBTerm $clock] getNet]
    [$stage findITerm SE] connect [[$previous findITerm SE] getNet]
    set last_net [output_net $block $previous]
    [$stage findITerm SI] connect $last_net
    [$stage findITerm D] connect $last_net
    lappend order $stage
    set previous $stage
  }

  # Drive the scan output
  # Synthesis leaves the unused outputs tied low behind an output buffer, or on a tie cell alone.
  set out_net [$out_port getNet]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set last_net [output_net $block $previous]
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set tie_net [[$driver findITerm A] getNet]
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $last_net
  } else {
    set tie_net ""
    set location [$previous getLocation]
    if {$driver ne ""} {
      set location [$driver getLocation]
      odb::dbInst_destroy $driver
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_output_$port"]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $last_net
    [$buffer findITerm Y] connect $out_net
  }

  # Remove unused tie cells
  if {$tie_net ne ""} {
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
  puts $chain_report "$port $clock [llength $order]"
  puts [format "scan_stitch: chain %2d on %s, %3d flops, from %s to %s" $port $clock [llength $order] \
    [[lindex $order 0] getName] [$previous getName]]
}
# List the lane chains' input stages
dict for {stage_port name} $input_stages {
  puts $chain_report "$stage_port stage 1"
}
close $chain_report
puts "scan_stitch: [llength $chains] chains stitched, [dict size $input_stages] lane chain input stages"
