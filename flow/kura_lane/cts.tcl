# Lane clock plan

# Take the bank clock gates off the tree
# The builder would give them a tree of their own, apart from their registers. Each gate moves
# beside its bank's clock pin and drives it through a buffer.
source $::env(REPO_DIR)/flow/scripts/macro_gates.tcl
set bank_gates [macro_gates $block]
buffer_macro_gates $block $bank_gates
set gate_roots [dict create]
dict for {gate_name pins} $bank_gates {
  set iterm [[$block findInst $gate_name] findITerm CLK]
  dict set gate_roots $gate_name [$iterm getNet]
  $iterm disconnect
}
puts "cts: [dict size $gate_roots] bank clock gates taken off the tree"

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

# Hang each bank's gate
hang_macro_gates $block $bank_gates $gate_roots

# Delay the earliest leaves
# The builder left compute-clock leaves and single registers up to 97 ps ahead of the latest
# register (run R26), while the 100 ps skew budget across both levels leaves the lane about
# 80 ps (the top added 19 ps to the lane's 61 ps in R24). Result port registers behind a far-end
# buffer stood 55 ps after the registers' mean, at the edge of sign-off's port window (probe
# Q21). A BUFx2 goes ahead of each leaf buffer whose registers all sit more than 55 ps ahead of
# the latest, or ahead of each such register where its leaf also drives later ones, in two
# passes, so the early side closes up and the mean moves toward the port registers.
source $::env(REPO_DIR)/flow/scripts/clock_tree_procs.tcl
set early_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set delayed_leaves 0
set delayed_registers 0
foreach {pass margin} {1 0.0 2 5.0} {
  estimate_parasitics -placement
  set leaf_times [dict create]
  set latest -1e9
  dict for {pin corners} [dict get [::clock_arrival::latencies] gclk] {
    if {[string match */CLK [get_full_name $pin]]} {
      set iterm [sta::sta_to_db_pin $pin]
      set time [expr {[dict get $corners SS] * 1e12}]
      dict lappend leaf_times [[$iterm getNet] getName] [list $iterm $time]
      set latest [expr {max($latest, $time)}]
    }
  }
  set floor [expr {$latest - 55.0 - $margin}]
  dict for {name entries} $leaf_times {
    set early [lmap entry $entries {expr {[lindex $entry 1] < $floor ? [lindex $entry 0] : [continue]}}]
    if {![llength $early]} {
      continue
    }
    set net [$block findNet $name]
    set driver [[$net getFirstOutput] getInst]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {[llength $early] == $loads && [string match BUF* [[$driver getMaster] getName]]} {
      delay_pin $block [$driver findITerm A] $early_master [regsub -all {[^A-Za-z0-9_]} $name _]_early_$pass
      incr delayed_leaves
    } else {
      foreach iterm $early {
        delay_pin $block $iterm $early_master [regsub -all {[^A-Za-z0-9_]} [[$iterm getInst] getName] _]_early_$pass
        incr delayed_registers
      }
    }
  }
  puts [format "cts: pass %d, latest register %.1f ps at SS, %d leaves and %d registers delayed under %.1f ps so far" \
    $pass $latest $delayed_leaves $delayed_registers $floor]
}
