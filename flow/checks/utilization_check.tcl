# Utilization and lane channels

set failures {}
set channel_limit 10.8

# Print a line of the check
proc say {text} {
  puts "utilization_check: $text"
}

# Open a final database
proc open_level {name variable} {
  set path $::env($variable)
  if {![file readable $path] || [file size $path] == 0} {
    error "utilization_check: $name database $path is missing or empty"
  }
  say "$name: reading $path"
  set database [odb::read_db [odb::dbDatabase_create] $path]
  set chip [$database getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    error "utilization_check: $path holds no design"
  }
  return [$chip getBlock]
}

# Add up cell area, fillers and decaps left out
# Taps and macros count as used area.
proc cell_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER"} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  return $area
}

proc box_area {box} {
  return [expr {double([$box dx]) * [$box dy]}]
}

# Lane
set lane_block [open_level lane LANE_DB]
set lane_dbu [$lane_block getDbUnitsPerMicron]
set lane_core [box_area [$lane_block getCoreArea]]
set lane_cells [cell_area $lane_block]
set lane_utilization [expr {100.0 * $lane_cells / $lane_core}]
say [format "lane: cells %.1f um2 over core %.1f um2, utilization %.1f%%" \
  [expr {$lane_cells / $lane_dbu / $lane_dbu}] [expr {$lane_core / $lane_dbu / $lane_dbu}] $lane_utilization]

# Top, with the lanes as blocks
set top_block [open_level top TOP_DB]
set dbu [$top_block getDbUnitsPerMicron]
set um2 [expr {double($dbu) * $dbu}]
set top_core [box_area [$top_block getCoreArea]]
set top_cells [cell_area $top_block]
say [format "top: cells with the lanes %.1f um2 over core %.1f um2, utilization %.1f%%" \
  [expr {$top_cells / $um2}] [expr {$top_core / $um2}] [expr {100.0 * $top_cells / $top_core}]]

# Find the lane instances
set lanes {}
foreach inst [$top_block getInsts] {
  if {[[$inst getMaster] getName] eq "kura_lane"} {
    lappend lanes $inst
  }
}
if {[llength $lanes] != 4} {
  lappend failures "[llength $lanes] kura_lane instances, not 4"
}

# Top without the lanes
set lane_area 0.0
foreach lane $lanes {
  set box [$lane getBBox]
  set lane_area [expr {$lane_area + double([$box getDX]) * [$box getDY]}]
}
set own_cells [expr {$top_cells - $lane_area}]
set own_core [expr {$top_core - $lane_area}]
say [format "top: own cells %.1f um2 over core less lanes %.1f um2, utilization %.1f%%" \
  [expr {$own_cells / $um2}] [expr {$own_core / $um2}] [expr {100.0 * $own_cells / $own_core}]]

# Each lane instance, a copy of the lane database
# Its box must match the lane's die, or the top was built around another lane.
set lane_die [$lane_block getDieArea]
set lane_width [expr {double([$lane_die dx]) / $lane_dbu}]
set lane_height [expr {double([$lane_die dy]) / $lane_dbu}]
set placed {}
foreach lane $lanes {
  set box [$lane getBBox]
  set width [expr {double([$box getDX]) / $dbu}]
  set height [expr {double([$box getDY]) / $dbu}]
  say [format "%s: at (%.3f, %.3f) um, %s, %.3f x %.3f um, utilization %.1f%%" [$lane getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$lane getOrient] $width $height $lane_utilization]
  if {abs($width - $lane_width) > 0.001 || abs($height - $lane_height) > 0.001} {
    lappend failures [format "%s is %.3f x %.3f um, the lane database %.3f x %.3f um" [$lane getName] $width $height $lane_width $lane_height]
  }
  if {[$lane getOrient] ne "R0"} {
    lappend failures "[$lane getName] in [$lane getOrient], not R0"
  }
  lappend placed [list [$box xMin] [$box xMax] [$box yMin] [$lane getName]]
}

# Lanes in one row, west to east
set placed [lsort -integer -index 0 $placed]
set rows [lsort -unique [lmap entry $placed {lindex $entry 2}]]
if {[llength $rows] > 1} {
  lappend failures "lanes on [llength $rows] different rows: [lmap row $rows {format %.3f [expr {double($row) / $dbu}]}] um"
}
set order [lmap entry $placed {lindex $entry 3}]
say "lanes west to east: $order"
if {$order ne {u_lane0 u_lane1 u_lane2 u_lane3}} {
  lappend failures "lanes are not u_lane0 to u_lane3 from west to east"
}

# Channels between neighbouring lanes
set required [expr {round($channel_limit * $dbu)}]
for {set k 1} {$k < [llength $placed]} {incr k} {
  set west [lindex $placed [expr {$k - 1}]]
  set east [lindex $placed $k]
  set gap [expr {[lindex $east 0] - [lindex $west 1]}]
  say [format "channel %s to %s: %.3f um, at least %.1f um" [lindex $west 3] [lindex $east 3] [expr {double($gap) / $dbu}] $channel_limit]
  if {$gap < $required} {
    lappend failures [format "channel %s to %s is %.3f um" [lindex $west 3] [lindex $east 3] [expr {double($gap) / $dbu}]]
  }
}

# Verdict
foreach failure $failures {
  say "failed: $failure"
}
if {[llength $failures]} {
  say FAIL
  exit 1
}
say PASS
