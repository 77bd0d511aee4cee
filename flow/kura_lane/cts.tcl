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

# Give long branch nets a double-width rule on the trunk layers
# The tree builder places each level's buffer at the centre of its half of the tree, so a branch
# whose leaf buffers sit in one corner gets up to 86 um of wire. On M5 and M6 at single width
# such a net (clknet_3_5_0_gclk_regs, 2.7 kohm, 11 fF of wire) took a BUFx24's 17 ps output slew
# to 98 ps at its far leaf buffer after routing, over the 90 ps limit, in the clean-checkout
# rebuild R8. Double width halves the resistance; double spacing keeps the coupling as it was.
# Leaf nets keep single width, since their wires end on the register pins' low layers.
create_ndr -name clock_trunk_2w -width {M5:M6 *2} -spacing {M5:M6 *2}
set trunk_rule [$block findNonDefaultRule clock_trunk_2w]
set dbu [$block getDbUnitsPerMicron]
set wide_nets 0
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
      lappend loads $iterm
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        incr buffer_loads
      }
    }
  }
  if {$driver eq "" || $buffer_loads == 0} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set reach 0.0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    set reach [expr {max($reach, (abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu))}]
  }
  if {$reach > 25.0} {
    $net setNonDefaultRule $trunk_rule
    incr wide_nets
  }
}
puts "cts: $wide_nets branch nets reaching over 25 um get the double-width rule"

# Hang each bank clock pin on the nearest leaf of its own tree
foreach entry $macro_clock_pins {
  lassign $entry iterm root_net
  set leaf [nearest_leaf $root_net $iterm]
  $iterm connect $leaf
  puts "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] joins [$leaf getName]"
}
