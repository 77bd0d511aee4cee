# Clock wire by layer

# Open the routed or globally routed database
read_db $::env(RESULTS_DIR)/$::env(CLOCK_LAYERS_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set required_share 90.0

# Trunk layers: the two highest routing layers of the level
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layers [$layer getName]
  }
}
set top_index [lsearch $layers $::env(MAX_ROUTING_LAYER)]
set trunk_layers [lrange $layers [expr {$top_index - 1}] $top_index]

# Walk each clock tree from its port through buffers, inverters and clock gates
# A leaf net drives a register or macro clock pin. Every other net of the tree is a trunk net.
set trunk_nets {}
set trunk_clocks {}
set leaf_count 0
set seen [dict create]
foreach port [split $::env(CLOCK_PORTS)] {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "clock_layers: no clock port $port"
  }
  set queue [list [$bterm getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set is_leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master_name] || ([string match ICG* $master_name] && [[$iterm getMTerm] getName] eq "CLK")} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      } else {
        set is_leaf 1
      }
    }
    if {$is_leaf} {
      incr leaf_count
    } else {
      lappend trunk_nets $net
      lappend trunk_clocks $port
    }
  }
}

# Measure a net's wire by layer, from its routed wire or else its global-route guides
proc wire_by_layer {net} {
  set lengths [dict create]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set points [dict create]
    set previous ""
    while {1} {
      set opcode [$decoder next]
      if {$opcode == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
        set previous ""
      } elseif {$opcode == $odb::dbWireDecoder_JUNCTION} {
        set previous [dict get $points [$decoder getJunctionValue]]
      } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
        set point [$decoder getPoint]
        set layer [[$decoder getLayer] getName]
        if {$previous ne ""} {
          lassign $previous x y previous_layer
          if {$previous_layer eq $layer} {
            set length [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
            dict incr lengths $layer $length
          }
        }
        set previous [list {*}[lrange $point 0 1] $layer]
        dict set points [$decoder getJunctionId] $previous
      } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
        if {$previous ne ""} {
          set previous [list {*}[lrange $previous 0 1] [[$decoder getLayer] getName]]
          dict set points [$decoder getJunctionId] $previous
        }
      }
    }
    return [list wire $lengths]
  }
  # A guide covers whole routing cells, so its length is taken centre to centre, and a guide of
  # one cell (a via stack down to a pin) counts nothing.
  foreach guide [$net getGuides] {
    if {[$guide isJumper] || [[$guide getLayer] getType] ne "ROUTING"} {
      continue
    }
    set box [$guide getBox]
    dict incr lengths [[$guide getLayer] getName] [expr {max([$box dx], [$box dy]) - min([$box dx], [$box dy])}]
  }
  return [list guide $lengths]
}

# Add up the trunk wire by layer, for all clocks and for each
# A net's wire off the trunk layers is kept by name for the report.
set totals [dict create]
set clock_totals [dict create]
set sources [dict create]
set off_nets {}
foreach net $trunk_nets clock $trunk_clocks {
  lassign [wire_by_layer $net] source lengths
  dict incr sources $source
  set net_length 0
  set off_length 0
  dict for {layer length} $lengths {
    dict incr totals $layer $length
    dict incr clock_totals [list $clock $layer] $length
    incr net_length $length
    if {$layer ni $trunk_layers} {
      incr off_length $length
    }
  }
  if {$off_length > 0} {
    lappend off_nets [list [$net getName] $clock $off_length $net_length]
  }
}
set total 0
dict for {layer length} $totals {
  incr total $length
}
if {$total == 0} {
  error "clock_layers: the [llength $trunk_nets] trunk nets have neither wires nor guides"
}

# Report the share of each layer
set report_file $::env(REPORTS_DIR)/clock_layers.txt
if {[info exists ::env(CLOCK_LAYERS_REPORT)]} {
  set report_file $::env(CLOCK_LAYERS_REPORT)
}
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "Clock wire above the leaf buffers of $::env(DESIGN_NAME)"
puts $report "Generated by flow/checks/clock_layers.tcl in OpenROAD."
puts $report ""
puts $report "database $::env(RESULTS_DIR)/$::env(CLOCK_LAYERS_DB)"
puts $report "trunk nets [llength $trunk_nets] (measured from: $sources), leaf nets $leaf_count"
puts $report ""
puts $report [format "%-6s %-6s %10s %8s" clock layer length_um share_pct]
set trunk_length 0
foreach layer $layers {
  if {![dict exists $totals $layer]} {
    continue
  }
  set length [dict get $totals $layer]
  set line [format "%-6s %-6s %10.1f %8.1f" all $layer [expr {double($length) / $dbu}] [expr {100.0 * $length / $total}]]
  puts $report $line
  puts "clock_layers: $line"
  if {$layer in $trunk_layers} {
    incr trunk_length $length
  }
}

# Report each clock apart
foreach clock [split $::env(CLOCK_PORTS)] {
  set clock_total 0
  dict for {key length} $clock_totals {
    if {[lindex $key 0] eq $clock} {
      incr clock_total $length
    }
  }
  if {$clock_total == 0} {
    puts $report [format "%-6s no trunk wire" $clock]
    continue
  }
  set clock_trunk 0
  foreach layer $layers {
    if {![dict exists $clock_totals [list $clock $layer]]} {
      continue
    }
    set length [dict get $clock_totals [list $clock $layer]]
    puts $report [format "%-6s %-6s %10.1f %8.1f" $clock $layer [expr {double($length) / $dbu}] [expr {100.0 * $length / $clock_total}]]
    if {$layer in $trunk_layers} {
      incr clock_trunk $length
    }
  }
  set line [format "%s wire on %s: %.1f%% of %.1f um" $clock [join $trunk_layers -] \
    [expr {100.0 * $clock_trunk / $clock_total}] [expr {double($clock_total) / $dbu}]]
  puts $report $line
  puts "clock_layers: $line"
}

# Name the nets that leave the trunk layers, longest first
puts $report ""
puts $report "[llength $off_nets] trunk nets leave [join $trunk_layers -]"
puts $report [format "%-60s %-6s %10s %10s" net clock off_um net_um]
foreach entry [lsort -integer -decreasing -index 2 $off_nets] {
  lassign $entry name clock off_length net_length
  puts $report [format "%-60s %-6s %10.1f %10.1f" $name $clock [expr {double($off_length) / $dbu}] [expr {double($net_length) / $dbu}]]
}

# Judge the share of all clocks together
set share [expr {100.0 * $trunk_length / $total}]
set verdict [expr {$share >= $required_share ? "PASS" : "FAIL"}]
set line [format "trunk wire on %s: %.1f%% of %.1f um, required %.0f%%: %s" [join $trunk_layers -] $share \
  [expr {double($total) / $dbu}] $required_share $verdict]
puts $report ""
puts $report $line
close $report
puts "clock_layers: $line"
if {$verdict ne "PASS"} {
  error "clock_layers: trunk share below $required_share%"
}
