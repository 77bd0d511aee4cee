# Lane clock plan

# Take the bank clock pins off the tree
# The builder would give macros a tree of their own, apart from their registers.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[string match *clk [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend macro_clock_pins [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $macro_clock_pins] macro clock pins taken off the tree"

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

# Hang each bank on its leaf
foreach entry $macro_clock_pins {
  lassign $entry iterm root_net
  set leaf [nearest_leaf $root_net $iterm]
  $iterm connect $leaf
  puts "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] joins [$leaf getName]"
}
