# Floorplan and scan check

source $::env(REPO_DIR)/flow/scripts/die_plan.tcl
set check_db $::env(RESULTS_DIR)/4_place.odb
if {[info exists ::env(CHECK_DB)]} {
  set check_db $::env(CHECK_DB)
}
read_db $check_db
set block [ord::get_db_block]
set design [$block getName]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0
set passes 0

# Record one target
proc verdict {ok text} {
  global failures passes
  if {$ok} {
    incr passes
    puts "floorplan_check: pass: $text"
  } else {
    incr failures
    puts "floorplan_check: FAIL: $text"
  }
}

# Sort the instances
set macros {}
set cells {}
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# Utilization near 54%, with room for repair
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
if {$design eq "kura_lane"} {
  verdict [expr {$utilization >= 50.0 && $utilization <= 62.0}] "lane utilization [format %.1f $utilization]% within 50 to 62%"
} else {
  verdict [expr {$utilization <= 85.0}] "top utilization [format %.1f $utilization]% at most 85%"
}

# Macro keep-outs
set halo [expr {round(1.99 * $dbu)}]
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMin] < $x1 && [$cell_box xMax] > $x0 && [$cell_box yMin] < $y1 && [$cell_box yMax] > $y0} {
      incr intruders
    }
  }
}
verdict [expr {$intruders == 0}] "$intruders cells inside the 2 um keep-out of a macro"

# Pin sides
set wrong_side {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } else {
    set side south
  }
  if {$design eq "kura_lane"} {
    set expected north
    if {[string match spine_in_* $name] || [string match result_in_* $name]} {
      set expected west
    } elseif {[string match spine_out_* $name] || [string match result_out_* $name]} {
      set expected east
    }
  } else {
    set expected north
    if {[string match in_* $name]} {
      set expected west
    } elseif {[string match out_* $name]} {
      set expected east
    }
    set centre [expr {([$die xMin] + [$die xMax]) / 2}]
    if {$expected eq "north" && abs(([$box xMin] + [$box xMax]) / 2 - $centre) > 30 * $dbu} {
      set side "north, off centre"
    }
  }
  if {$side ne $expected} {
    lappend wrong_side "$name ($side)"
  }
}
verdict [expr {![llength $wrong_side]}] "pins on their edges[expr {[llength $wrong_side] ? ": [lrange $wrong_side 0 9]" : ""}]"

# Routing layers
set top_layer [[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)]
set high_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [$top_layer getRoutingLevel]} {
        incr high_pins
      }
    }
  }
}
set expected_top [dict get {kura_lane M6 kura_tes M7} $design]
set expected_supply [dict get {kura_lane M6 kura_tes M9} $design]
verdict [expr {$::env(MAX_ROUTING_LAYER) eq $expected_top}] "routing layers up to $::env(MAX_ROUTING_LAYER), target $expected_top"
verdict [expr {$high_pins == 0}] "$high_pins signal pins above $::env(MAX_ROUTING_LAYER)"
set supply_layers {}
foreach net {VDD VSS} {
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      lappend supply_layers [[$box getTechLayer] getName]
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
verdict [expr {$supply_layers eq $expected_supply}] "supply pins on $supply_layers, target $expected_supply"

# Macro places and orientation
set strip_bottom [expr {[$die yMax] - round(($strip_height - 0.5) * $dbu)}]
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  set orientation [$macro getOrient]
  set master_name [[$macro getMaster] getName]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  verdict $inside "$name inside the core"
  if {$design eq "kura_tes"} {
    verdict [expr {[$box yMax] <= $strip_bottom}] "$name clear of the north strip"
  }
  if {$master_name eq "kura_lane"} {
    verdict [expr {$orientation eq "R0"}] "$name in R0 ($orientation)"
    continue
  }

  # Every SRAM pin edge faces a free channel
  # The kit's SRAMs have all signal pins on their west edge, which MY turns east.
  if {$orientation eq "R0"} {
    set face_x0 [expr {[$box xMin] - 2 * $dbu}]
    set face_x1 [$box xMin]
  } elseif {$orientation eq "MY"} {
    set face_x0 [$box xMax]
    set face_x1 [expr {[$box xMax] + 2 * $dbu}]
  } else {
    verdict 0 "$name in R0 or MY ($orientation)"
    continue
  }
  set free [expr {$face_x0 >= [$core xMin] && $face_x1 <= [$core xMax]}]
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $macro && [$other_box xMin] < $face_x1 && [$other_box xMax] > $face_x0 && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      set free 0
    }
  }
  verdict $free "$name ($orientation) pin edge faces a free channel"
}

# Banks face the gather column
if {$design eq "kura_lane"} {
  set centre [expr {([$core xMin] + [$core xMax]) / 2}]
  set facing 0
  foreach macro $macros {
    set box [$macro getBBox]
    set west [expr {[$box xMax] <= $centre}]
    if {($west && [$macro getOrient] eq "MY") || (!$west && [$macro getOrient] eq "R0")} {
      incr facing
    }
  }
  verdict [expr {$facing == 4 && [llength $macros] == 4}] "$facing of 4 banks face the gather column"
}

# Lane channels
if {$design eq "kura_tes"} {
  set lane_boxes {}
  foreach macro $macros {
    if {[[$macro getMaster] getName] eq "kura_lane"} {
      lappend lane_boxes [list [[$macro getBBox] xMin] [[$macro getBBox] xMax]]
    }
  }
  set lane_boxes [lsort -integer -index 0 $lane_boxes]
  for {set k 1} {$k < [llength $lane_boxes]} {incr k} {
    set gap [expr {double([lindex $lane_boxes $k 0] - [lindex $lane_boxes [expr {$k - 1}] 1]) / $dbu}]
    verdict [expr {$gap > 0 && $gap <= 12.0}] "channel [format %.2f $gap] um between lanes [expr {$k - 1}] and $k"
  }
  verdict [expr {[llength $lane_boxes] == 4}] "[llength $lane_boxes] lanes in a row"
  set aspect [expr {double([$die dx]) / [$die dy]}]
  verdict [expr {abs($aspect - 5.0) < 0.02}] "die aspect [format %.3f $aspect] at 5:1"
}

# Scan flops only
set scan_flops 0
set plain_flops 0
set open_enables 0
foreach cell $cells {
  set master_name [[$cell getMaster] getName]
  if {[string match SDFH* $master_name]} {
    incr scan_flops
    if {[[$cell findITerm SE] getNet] eq "NULL"} {
      incr open_enables
    }
  } elseif {[string match DFF* $master_name]} {
    incr plain_flops
  }
}
verdict [expr {$scan_flops > 0 && $plain_flops == 0}] "$scan_flops scan flops, $plain_flops plain flops"
verdict [expr {$open_enables == 0}] "$open_enables scan flops with an open scan enable"

# Verdict
puts "floorplan_check: $passes passed, $failures failed"
if {$failures} {
  exit 1
}
