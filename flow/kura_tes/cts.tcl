# Top clock plan

# Take the SRAM clock gates off the tree
# Each gate moves beside its SRAM pins and drives them through buffers. It joins the register
# tree after the balance, as in the lane.
source $::env(REPO_DIR)/flow/scripts/macro_gates.tcl
set sram_gates [macro_gates $block]
buffer_macro_gates $block $sram_gates
set gated_pins [dict create]
set gate_roots [dict create]
dict for {gate_name pins} $sram_gates {
  foreach pin $pins {
    dict set gated_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]" $gate_name
  }
  set iterm [[$block findInst $gate_name] findITerm CLK]
  dict set gate_roots $gate_name [$iterm getNet]
  $iterm disconnect
}
puts "cts: [dict size $gate_roots] SRAM clock gates taken off the tree"

# Take ungated SRAM and lane clock pins off the tree
# The builder would give macros a tree of their own. Ungated SRAMs join the register tree later,
# and the lanes get a balanced tree below.
set macro_clock_pins {}
set lane_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![string match *clk [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[dict exists $gated_pins "[$inst getName]/[[$iterm getMTerm] getName]"]} {
      continue
    }
    if {[$master getName] eq "kura_lane"} {
      lappend lane_clock_pins $iterm
    } else {
      lappend macro_clock_pins [list $iterm [$iterm getNet]]
    }
    $iterm disconnect
  }
}
puts "cts: [llength $macro_clock_pins] SRAM and [llength $lane_clock_pins] lane clock pins taken off the tree"

# Find the caps from the lanes' outline
set west_edge 1e18
set east_edge 0
foreach iterm $lane_clock_pins {
  set box [[$iterm getInst] getBBox]
  set west_edge [expr {min($west_edge, [$box xMin])}]
  set east_edge [expr {max($east_edge, [$box xMax])}]
}

# Run buffered trunks along the north strip to a tap in each region
# A stock tree over the 5:1 die comes out about nine buffers deep. Clock gates get taps of their
# own, so that their registers are not also behind a register tree.
set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set repeater_distance [expr {round(80.0 * $dbu)}]
set segment_length [expr {round(80.0 * $dbu)}]
set trunk_y [expr {[[$block getCoreArea] yMax] - round(4.0 * $dbu)}]
set tap_nets {}
foreach clock {gclk sclk} {
  set port_net [[$block findBTerm $clock] getNet]
  set regions [dict create]
  foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set region [expr {$x < $west_edge ? "west" : ($x > $east_edge ? "east" : "strip_[expr {($x - $west_edge) / $segment_length}]")}]
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      append region _gates
    }
    dict lappend regions $region $iterm
  }

  # Place the root buffer
  set pin_box [[$block findBTerm $clock] getBBox]
  set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set trunk_root [odb::dbInst_create $block $trunk_master ${clock}_trunk_root]
  $trunk_root setLocation $root_x $trunk_y
  $trunk_root setPlacementStatus PLACED
  set root_net [odb::dbNet_create $block ${clock}_trunk]
  $root_net setSigType CLOCK
  [$trunk_root findITerm A] connect $port_net
  [$trunk_root findITerm Y] connect $root_net

  dict for {region loads} $regions {
    # Centre the tap on its sinks
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set tap_x [expr {$sum_x / [llength $loads]}]
    set tap_y [expr {$sum_y / [llength $loads]}]

    # Add repeaters every 80 um
    set previous $root_net
    set step [expr {$tap_x > $root_x ? $repeater_distance : -$repeater_distance}]
    set count [expr {abs($tap_x - $root_x) / $repeater_distance}]
    for {set k 1} {$k <= $count} {incr k} {
      set repeater [odb::dbInst_create $block $trunk_master ${clock}_${region}_repeater_$k]
      $repeater setLocation [expr {$root_x + $k * $step}] $trunk_y
      $repeater setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${clock}_${region}_trunk_$k]
      $net setSigType CLOCK
      [$repeater findITerm A] connect $previous
      [$repeater findITerm Y] connect $net
      set previous $net
    }

    # Move the region's sinks onto the tap
    set tap [odb::dbInst_create $block $trunk_master ${clock}_${region}_tap]
    $tap setLocation $tap_x $tap_y
    $tap setPlacementStatus PLACED
    set tap_net [odb::dbNet_create $block ${clock}_${region}_tap_net]
    $tap_net setSigType CLOCK
    [$tap findITerm A] connect $previous
    [$tap findITerm Y] connect $tap_net
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $tap_net
    }
    lappend tap_nets $tap_net
    puts "cts: $clock $region tap at ([expr {$tap_x / $dbu}], [expr {$tap_y / $dbu}]) um with [llength $loads] sinks, $count repeaters"
  }
}

# Buffer clock gates whose registers centre far away
# An ICGx1 gate driving a distant root buffer broke the slew limit (run R5), so a gate whose
# registers centre over 40 um off drives a BUFx16f beside it.
set gate_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set gates_buffered 0
set gate_trees [dict create]
set gate_buffers [dict create]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm GCLK]
  set net [$output getNet]
  lassign [$output getAvgXY] found gate_x gate_y
  set sum_x 0
  set sum_y 0
  set loads 0
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      lassign [$load getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
      incr loads
    }
  }
  if {!$loads || abs($sum_x / $loads - $gate_x) + abs($sum_y / $loads - $gate_y) <= 40.0 * [$block getDbUnitsPerMicron]} {
    continue
  }
  set name "[regsub -all {[^A-Za-z0-9_]} [$inst getName] _]_output_buffer"
  set buffer [odb::dbInst_create $block $gate_buffer $name]
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  set gate_net [odb::dbNet_create $block ${name}_net]
  $gate_net setSigType CLOCK
  $output disconnect
  $output connect $gate_net
  [$buffer findITerm A] connect $gate_net
  [$buffer findITerm Y] connect $net
  dict set gate_trees [$inst getName] [$net getName]
  dict set gate_buffers [$inst getName] $name
  incr gates_buffered
}
# Fix each gate and its buffer side by side, since the legalizer moved a gate 53 um off (run R6).
dict for {gate_name buffer_name} $gate_buffers {
  [$block findInst $gate_name] setPlacementStatus FIRM
}
detailed_placement
dict for {gate_name buffer_name} $gate_buffers {
  set gate [$block findInst $gate_name]
  set buffer [$block findInst $buffer_name]
  $buffer setPlacementStatus FIRM
  lassign [[$gate findITerm GCLK] getAvgXY] found gate_x gate_y
  lassign [[$buffer findITerm A] getAvgXY] found x y
  puts [format "cts: %s buffered %.1f um away" $gate_name [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double([$block getDbUnitsPerMicron])}]]
}
puts "cts: $gates_buffered clock gates given an output buffer"

# Build a tree under each tap and gate
# Pass the net names as plain text, not a Tcl list, since the builder looks them up one by one.
set tree_nets [lmap net $tap_nets {$net getName}]
foreach inst [$block getInsts] {
  if {[dict exists $gate_trees [$inst getName]]} {
    lappend tree_nets [dict get $gate_trees [$inst getName]]
  } elseif {[string match ICG* [[$inst getMaster] getName]] && ![dict exists $sram_gates [$inst getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
clock_tree_synthesis \
  -clk_nets [join $tree_nets " "] \
  -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list BUFx12f_ASAP7_75t_L \
  -sink_clustering_enable \
  -sink_clustering_size 16 \
  -sink_clustering_max_diameter 25 \
  -dont_use_dummy_load \
  -apply_ndr none \
  -repair_clock_nets

# Split leaves that reach far from their driver
# The builder passes its cluster diameter now and then (run R13, SO24). Registers over 30 um out
# in a leaf spanning over 60 um move to a copy of the driver fed from its input net.
set leaf_span [expr {round(60.0 * $dbu)}]
set leaf_reach [expr {round(30.0 * $dbu)}]
set split_leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set xs {}
  set ys {}
  set far {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
    if {![$iterm isInputSignal] || ![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $leaf_reach} {
      lappend far $iterm
    }
  }
  # Both drivers keep a load: a leaf whose loads are all far is left whole
  if {[llength $xs] < 2 || ![llength $far] || [llength $far] == $loads} {
    continue
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span > $leaf_span} {
    lappend split_leaves [list $net $driver $far $span]
  }
}
foreach entry $split_leaves {
  lassign $entry net driver far span
  set driver_inst [$driver getInst]
  set input_net [[$driver_inst findITerm A] getNet]
  set name [regsub -all {[^A-Za-z0-9_]} [$net getName] _]_far
  set copy [odb::dbInst_create $block [$driver_inst getMaster] $name]
  set x_sum 0
  set y_sum 0
  foreach iterm $far {
    lassign [$iterm getAvgXY] found x y
    incr x_sum $x
    incr y_sum $y
  }
  $copy setLocation [expr {$x_sum / [llength $far]}] [expr {$y_sum / [llength $far]}]
  $copy setPlacementStatus PLACED
  set far_net [odb::dbNet_create $block ${name}_net]
  $far_net setSigType CLOCK
  [$copy findITerm A] connect $input_net
  [$copy findITerm Y] connect $far_net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $far_net
  }
  puts [format "cts: leaf %s spans %.1f um; %d registers moved to %s" [$net getName] \
    [expr {$span / double($dbu)}] [llength $far] $name]
}
puts "cts: [llength $split_leaves] leaves split"

# Load the shared tree procs
source $::env(REPO_DIR)/flow/scripts/clock_tree_procs.tcl

# Balance taps and clock gates with delay buffers
# Delay register taps before any gate. A gate tap has no registers of its own and is never delayed.
set balance_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach clock {gclk sclk} {
  for {set round 0} {$round < 40} {incr round} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set times [dict create]
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
      dict set times [string map {\\ ""} [get_full_name $pin]] [expr {[dict get $corners SS] * 1e12}]
    }

    # Mean arrival of each group
    set groups {}
    foreach inst [$block getInsts] {
      if {[string match "${clock}_*_tap" [$inst getName]]} {
        set kind tap
        set input [$inst findITerm A]
      } elseif {[string match ICG* [[$inst getMaster] getName]]} {
        set kind gate
        set input [$inst findITerm CLK]
      } else {
        continue
      }
      set values {}
      foreach name [tree_registers [[$inst getFirstOutput] getNet]] {
        set name [string map {\\ ""} $name]
        if {[dict exists $times $name]} {
          lappend values [dict get $times $name]
        }
      }
      if {[llength $values]} {
        lappend groups [list $kind $input [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
      }
    }

    # Delay early taps, else early gates
    # Fix the target in the first round, so one buffer of overshoot sets off no chase.
    if {$round == 0} {
      set target [tcl::mathfunc::max {*}[lmap group $groups {lindex $group 2}]]
    }
    set early {}
    foreach kind {tap gate} {
      foreach group $groups {
        if {[lindex $group 0] eq $kind && $target - [lindex $group 2] > 8.0} {
          lappend early [lindex $group 1]
        }
      }
      if {[llength $early]} {
        break
      }
    }
    puts [format "cts: %s balance round %d, target %.1f ps, %d of %d groups early" $clock $round $target [llength $early] [llength $groups]]
    if {![llength $early]} {
      break
    }
    foreach input $early {
      set name [regsub -all {[^A-Za-z0-9_]} [[$input getInst] getName] _]
      delay_pin $block $input $balance_master ${name}_balance_$round
    }
  }
}

# Hang each SRAM gate, and each ungated SRAM on its leaf
hang_macro_gates $block $sram_gates $gate_roots
foreach entry $macro_clock_pins {
  lassign $entry iterm root_net
  set leaf [nearest_leaf $root_net $iterm]
  $iterm connect $leaf
  puts "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] joins [$leaf getName]"
}

# Give each SRAM clock pin its own buffer
# The top takes no ECO round, where the lane gets this, and a shared leaf broke the slew limit
# (run R4).
source $::env(REPO_DIR)/flow/scripts/clock_upsize.tcl
split_macro_clock_pins

# Build the lane tree in the north strip
# Keep every net within 73 um and all four pins at one depth, since longer nets broke the clock
# slew limit at the lane pins (runs R17 and R18, SO26).
set lane_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set lane_repeater [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set lane_clock_pins [lsort -command {apply {{a b} {
  expr {[lindex [$a getAvgXY] 1] < [lindex [$b getAvgXY] 1] ? -1 : 1}
}}} $lane_clock_pins]
set strip_y [expr {[lindex [[lindex $lane_clock_pins 0] getAvgXY] 2] + round(3.0 * $dbu)}]
set port_net [[$block findBTerm gclk] getNet]
set trunk [odb::dbNet_create $block lane_clock_trunk]
set lane_tree_nets [list $trunk]
proc lane_tree_buffer {block master name x y input_net output_name} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set output_net [odb::dbNet_create $block $output_name]
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  return $output_net
}
set branch_xs {}
foreach {first second} $lane_clock_pins {
  lappend branch_xs [expr {([lindex [$first getAvgXY] 1] + [lindex [$second getAvgXY] 1]) / 2}]
}
set root_x [expr {([lindex $branch_xs 0] + [lindex $branch_xs end]) / 2}]
set pin_index 0
foreach {first second} $lane_clock_pins branch_x $branch_xs {
  set index [expr {[lsearch $branch_xs $branch_x] + 1}]
  set feed [lane_tree_buffer $block $lane_repeater lane_clock_repeater_$index \
    [expr {($root_x + $branch_x) / 2}] $strip_y $trunk lane_clock_feed_$index]
  set branch_net [lane_tree_buffer $block $lane_buffer lane_clock_branch_$index \
    $branch_x $strip_y $feed lane_clock_pair_$index]
  lappend lane_tree_nets $feed $branch_net
  foreach pin [list $first $second] {
    incr pin_index
    set pin_net [lane_tree_buffer $block $lane_repeater lane_clock_pin_buffer_$pin_index \
      [lindex [$pin getAvgXY] 1] $strip_y $branch_net lane_clock_pin_$pin_index]
    $pin connect $pin_net
    lappend lane_tree_nets $pin_net
  }
}
set lane_root [odb::dbInst_create $block $lane_buffer lane_clock_root]
$lane_root setLocation $root_x $strip_y
$lane_root setPlacementStatus PLACED
[$lane_root findITerm A] connect $port_net
[$lane_root findITerm Y] connect $trunk
foreach net $lane_tree_nets {
  $net setSigType CLOCK
}
puts "cts: lane tree of [llength $lane_tree_nets] nets, root at [expr {$root_x / double($dbu)}] um"

# Keep other wires off the tree's trunk nets
# The branch nets route as trunk nets, with no wide rule (run R18). Each feed runs beside its own
# pair net for 73 um, and on neighbouring M6 tracks the west two doubled their capacitance and left
# lanes 0 and 1 about 20 ps behind lanes 2 and 3 at SS (run R30), so M6 and M7 take four times
# the spacing. The pin nets, 3 um each, keep the default rule.
create_ndr -name lane_tree_spacing -spacing {M6:M7 *4}
foreach net $lane_tree_nets {
  if {![string match lane_clock_pin_* [$net getName]]} {
    assign_ndr -ndr lane_tree_spacing -net [$net getName]
  }
}

# Read the lane's insertion delay
set lane_insertion ""
set report [open $::env(LANE_CLOCK_REPORT)]
while {[gets $report line] >= 0} {
  if {[lindex $line 0] eq "gclk" && [lindex $line 1] eq "SS"} {
    set lane_insertion [lindex $line 5]
  }
}
close $report
if {$lane_insertion eq ""} {
  error "cts: no gclk SS line in $::env(LANE_CLOCK_REPORT)"
}

# Aim the lead 26 ps short of it
# Routing moves both estimates, and the full lead left the lanes' registers 33.8 ps ahead of the
# top's (run R5).
set lane_lead [expr {$lane_insertion - 26.0}]

# Measure lane pins and top registers
proc lane_and_register_arrivals {lane_pins} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set register_times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] gclk] {
    lappend register_times [expr {[dict get $corners SS] * 1e12}]
  }
  set lane_times {}
  foreach iterm $lane_pins {
    set pin [get_pins [$iterm getName]]
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    lappend lane_times [expr {[dict get $found gclk SS] * 1e12}]
  }
  set register_mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
  return [list $lane_times $register_mean]
}

# Delay the early tree until the lead fits
# Each step adds one buffer (about 25 ps at SS), so half a step is the tolerance.
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set register_root [[$block findInst gclk_trunk_root] findITerm A]
for {set step 0} {$step < 24} {incr step} {
  lassign [lane_and_register_arrivals $lane_clock_pins] lane_times register_mean
  set lane_mean [expr {[tcl::mathop::+ {*}$lane_times] / [llength $lane_times]}]
  set lead [expr {$register_mean - $lane_mean}]
  puts [format "cts: lane pins %s ps, top registers %.1f ps, lead %.1f ps against %.1f ps" \
    [join [lmap time $lane_times {format %.1f $time}] " "] $register_mean $lead $lane_lead]
  if {abs($lead - $lane_lead) <= 13.0} {
    break
  }
  if {$lead < $lane_lead} {
    delay_pin $block $register_root $delay_master register_clock_delay_$step
  } else {
    delay_pin $block [$lane_root findITerm A] $delay_master lane_clock_delay_$step
  }
}

# Delay early sclk port registers
# Sign-off allows a port register 5% of the period from the clock's mean, which in_ready's
# register missed (run R5). gclk's port registers met it and are left as built.
proc port_register_pins {block} {
  set registers [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    # Skip clocks and static test inputs
    if {$name in {gclk sclk test_mode scan_en} || $net eq "NULL"} {
      continue
    }
    # Walk the logic to the registers
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list $net]
    set seen [dict create [$net getId] 1]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[regexp {^(SDF|DFF)} [$master getName]]} {
          dict set registers [$inst getName] 1
          continue
        }
        if {[$master isBlock] || [string match ICG* [$master getName]]} {
          continue
        }
        foreach other [$inst getITerms] {
          set next [$other getNet]
          if {$next eq "NULL" || [dict exists $seen [$next getId]] || [$next getSigType] ne "SIGNAL"} {
            continue
          }
          if {$input ? [$other isOutputSignal] : [$other isInputSignal]} {
            dict set seen [$next getId] 1
            lappend nets $next
          }
        }
      }
    }
  }
  return $registers
}
set port_registers [port_register_pins $block]
for {set round 0} {$round < 3} {incr round} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set delayed 0
  set pins [dict get [::clock_arrival::latencies [::clock_arrival::macros]] sclk]
  foreach clock {sclk} {
    set times [dict create]
    set all_values {}
    dict for {pin corners} $pins {
      set time [expr {[dict get $corners SS] * 1e12}]
      lappend all_values $time
      if {[dict exists $port_registers [[[sta::sta_to_db_pin $pin] getInst] getName]]} {
        dict set times $pin $time
      }
    }
    set values [dict values $times]
    set mean [expr {[tcl::mathop::+ {*}$all_values] / [llength $all_values]}]
    set early 0
    dict for {pin time} $times {
      if {$mean - $time > 20.0} {
        set iterm [sta::sta_to_db_pin $pin]
        set name [regsub -all {[^A-Za-z0-9_]} [[$iterm getInst] getName] _]
        delay_pin $block $iterm $delay_master ${name}_port_delay_$round
        incr early
      }
    }
    puts [format "cts: %s port registers round %d: %d, %.1f to %.1f ps, mean %.1f ps, %d delayed" \
      $clock $round [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean $early]
    incr delayed $early
  }
  if {!$delayed} {
    break
  }
}
