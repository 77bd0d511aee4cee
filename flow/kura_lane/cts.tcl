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

# Hang each bank clock pin on the nearest leaf of its own tree
foreach entry $macro_clock_pins {
  lassign $entry iterm root_net
  set leaf [nearest_leaf $root_net $iterm]
  $iterm connect $leaf
  puts "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] joins [$leaf getName]"
}
