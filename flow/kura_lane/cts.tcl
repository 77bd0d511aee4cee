# Lane clock plan

# Take the bank clock gates off the tree
# The builder would give them a tree of their own, apart from their registers. Each gate moves
# beside its bank's clock pin and drives it through a buffer.
source $::env(REPO_DIR)/flow/scripts/macro_gates.tcl
set bank_gates [macro_gates $block]
buffer_macro_gates $block $bank_gates
set gate_clock_pins {}
dict for {gate_name pins} $bank_gates {
  set iterm [[$block findInst $gate_name] findITerm CLK]
  lappend gate_clock_pins [list $iterm [$iterm getNet]]
  $iterm disconnect
}
puts "cts: [llength $gate_clock_pins] bank clock gates taken off the tree"

# Build the register tree
# Small clusters keep the clock pins near the slew limit at SS. Dummy loads are left out, since
# they slowed the leaf buffers' inputs.
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list BUFx12f_ASAP7_75t_L \
  -sink_clustering_enable \
  -sink_clustering_size 16 \
  -sink_clustering_max_diameter 25 \
  -distance_between_buffers 30 \
  -dont_use_dummy_load \
  -apply_ndr none \
  -repair_clock_nets

# Buffer the far ends of long branch nets
# A branch net reaching over 40 um gets a BUFx16f among its far loads, since such a net broke the
# slew limits in run R8 and a wider wire rule failed in run R9.
set dbu [$block getDbUnitsPerMicron]
set far_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set far_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set loads {}
  set buffer_loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        incr buffer_loads
      }
    }
  }
  if {$driver eq "" || $buffer_loads == 0 || [llength $loads] < 2} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set reach 0.0
  foreach load $loads {
    lassign $load iterm x y
    set reach [expr {max($reach, (abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu))}]
  }
  if {$reach <= 40.0} {
    continue
  }
  set far {}
  set sum_x 0.0
  set sum_y 0.0
  foreach load $loads {
    lassign $load iterm x y
    if {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu) > $reach / 2.0} {
      lappend far $iterm
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
  set name "[$net getName]_far"
  set buffer [odb::dbInst_create $block $far_master $name]
  $buffer setLocation [expr {round($sum_x / [llength $far])}] [expr {round($sum_y / [llength $far])}]
  $buffer setPlacementStatus PLACED
  set far_net [odb::dbNet_create $block ${name}_net]
  $far_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $far_net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $far_net
  }
  puts [format "cts: %s reaches %.1f um; %d of its %d loads move to %s" [$net getName] $reach \
    [llength $far] [llength $loads] $name]
  incr far_buffers
}
puts "cts: $far_buffers far-end buffers on long branch nets"

# Hang each bank's gate one level above its leaf
foreach entry $gate_clock_pins {
  lassign $entry iterm root_net
  set leaf [nearest_leaf $root_net $iterm]
  set feed $leaf
  set leaf_driver [$leaf getFirstOutput]
  if {$leaf_driver ne "NULL" && [string match BUF* [[[$leaf_driver getInst] getMaster] getName]]} {
    set feed [[[$leaf_driver getInst] findITerm A] getNet]
  }
  $iterm connect $feed
  puts "cts: [[$iterm getInst] getName]/CLK joins [$feed getName] above leaf [$leaf getName]"
}

# Move each gate to the level that brings its bank nearest the registers
# A gate and its buffer took 60 to 100 ps, where a leaf buffer takes about 30 (run R26). The
# target is 10 ps ahead of the registers' mean, since an early bank clock costs only setup into
# the bank, which has hundreds of ps to spare.
proc net_arrival {net} {
  set driver [$net getFirstOutput]
  set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  return [expr {[dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] gclk SS] * 1e12}]
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_times {}
dict for {pin corners} [dict get [::clock_arrival::latencies] gclk] {
  if {[string match */CLK [get_full_name $pin]]} {
    lappend register_times [expr {[dict get $corners SS] * 1e12}]
  }
}
set bank_target [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times] - 10.0}]
dict for {gate_name pins} $bank_gates {
  set gate [$block findInst $gate_name]
  set iterm [$gate findITerm CLK]
  set macro_pin [lindex $pins 0]
  set sta_pin [get_pins "[[$macro_pin getInst] getName]/[[$macro_pin getMTerm] getName]"]
  set bank_time [expr {[dict get [::clock_arrival::at_vertex [lindex [$sta_pin vertices] 0] rise] gclk SS] * 1e12}]
  set gate_delay [expr {$bank_time - [net_arrival [$iterm getNet]]}]
  set best [$iterm getNet]
  set best_error 1e9
  set net [nearest_leaf [[$block findBTerm gclk] getNet] $iterm]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set error [expr {abs([net_arrival $net] + $gate_delay - $bank_target)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$best ne [$iterm getNet]} {
    $iterm disconnect
    $iterm connect $best
  }
  puts [format "cts: %s/CLK on %s, bank at %.1f ps with the gate %.1f ps, estimated %.1f ps against %.1f" \
    $gate_name [$best getName] $bank_time $gate_delay [expr {[net_arrival $best] + $gate_delay}] $bank_target]
}
