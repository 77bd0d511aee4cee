# Clock trunk routing

# List the clock trunk nets
# A net that drives a register or macro clock pin is a leaf, not a trunk.
proc clock_trunk_nets {} {
  set block [ord::get_db_block]
  set queue {}
  foreach port [split $::env(CLOCK_PORTS)] {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      error "clock_route: no clock port $port"
    }
    lappend queue [$bterm getNet]
  }
  set seen [dict create]
  set trunks {}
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
    if {!$is_leaf} {
      lappend trunks $net
    }
  }
  return $trunks
}

# Route globally with the clock trunks first
# Route the trunks alone, then every net, and give the trunks their own guides back, because
# among the signal nets 11% of their guides fell below their layers (run R13, probe Q4).
proc global_route_trunks_first {report args} {
  set block [ord::get_db_block]
  set trunks [clock_trunk_nets]
  set trunk_names [dict create]
  foreach net $trunks {
    dict set trunk_names [$net getName] 1
  }

  # Route the trunks alone
  set others {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $trunk_names [$net getName]]} {
      $net setSpecial
      lappend others $net
    }
  }
  set layers {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      lappend layers [$layer getName]
    }
  }
  set top_index [lsearch $layers $::env(MAX_ROUTING_LAYER)]
  set clock_layers "[lindex $layers [expr {$top_index - 1}]]-$::env(MAX_ROUTING_LAYER)"
  set_routing_layers -signal $clock_layers -clock $clock_layers
  global_route -congestion_iterations 30 -allow_congestion -verbose \
    -congestion_report_file $report
  set saved {}
  foreach net $trunks {
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] \
        [$box xMax] [$box yMax] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    lappend saved $net $guides
  }
  foreach net $others {
    $net clearSpecial
  }
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $clock_layers

  # Route every net, restore the trunks
  global_route {*}$args
  foreach {net guides} $saved {
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    foreach guide $guides {
      lassign $guide layer via_layer x_min y_min x_max y_max congested jumper to_term
      set new [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x_min $y_min $x_max $y_max] $congested]
      $new setIsJumper $jumper
      $new setIsConnectedToTerm $to_term
    }
  }
  puts "clock_route: [llength $trunks] trunk nets routed globally ahead of [llength $others] other nets"
}
