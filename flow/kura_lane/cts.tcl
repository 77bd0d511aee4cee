# Lane clock plan

# Take the bank clock pins off the tree
# The tree builder puts macros on a macro tree of their own, clocked well apart from the flops
# that feed them, so the banks join the register tree once it is built.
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
# Small clusters and BUFx12f buffers at most 30 um apart keep the clock pins near the 50 ps slew
# limit at SS. Dummy loads are left out, since they slowed the nets that drive the leaf buffers.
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
# The tree builder puts each level's buffer at the centre of its half of the tree, so a branch
# whose loads sit in one corner carries up to 86 um of wire. Such a net, clknet_3_5_0_gclk_regs,
# took its BUFx24 driver's 17 ps output slew to 98 ps at its far leaf buffer after routing (2.7
# kohm and 11 fF of wire), over the 90 ps limit, and a register it also drove saw 63.9 ps at TT,
# over the 50 ps clock limit, in the clean-checkout rebuild R8 (sign-off SO9). Wider wire is no
# cure: M5 and M6 allow only 5 times the minimum width, and a double-width rule left 42 Rect Only
# faults on M5 that the detailed router could not clear (run R9). So where a branch net (one that
# drives buffers) reaches more than 40 um from its driver, a BUFx16f at the centre of its loads
# farther than half that reach takes them over. The long wire then carries one light load, and
# the buffer's delay roughly replaces the RC delay it removes.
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

# Hang each bank clock pin on the nearest leaf of its own tree
foreach entry $macro_clock_pins {
  lassign $entry iterm root_net
  set leaf [nearest_leaf $root_net $iterm]
  $iterm connect $leaf
  puts "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] joins [$leaf getName]"
}
