# Top die, lanes, macros and pins

source $::env(REPO_DIR)/flow/scripts/die_plan.tcl
set dbu [$block getDbUnitsPerMicron]

# Sort the macros by their place in the data flow
set lanes {}
set fifo_macros {}
set queue_macros {}
set output_macros {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  switch -glob $master_name {
    kura_lane { lappend lanes $inst }
    fakeregfile_64x64 { lappend fifo_macros $inst }
    fakeram7_64x256 { lappend queue_macros $inst }
    fakeram_256x128 { lappend output_macros $inst }
  }
}
set by_name {apply {{a b} {string compare [$a getName] [$b getName]}}}
set lanes [lsort -command $by_name $lanes]
set fifo_macros [lsort -command $by_name $fifo_macros]
set output_macros [lsort -command $by_name $output_macros]

# Size the die from the lanes at 5:1
set lane_master [[lindex $lanes 0] getMaster]
set lane_width [expr {double([$lane_master getWidth]) / $dbu}]
set lane_height [expr {double([$lane_master getHeight]) / $dbu}]
set lanes_width [expr {$lane_count * $lane_width + ($lane_count - 1) * $channel_width}]
set needed_height [expr {$lane_height + $strip_height + $south_margin}]
set die_height [expr {ceil(max($needed_height, ($lanes_width + 2 * $cap_width) / $die_aspect) / 0.27) * 0.27}]
set die_width [expr {$die_aspect * $die_height}]

# Let the caps take up the rounding, the west one on the 0.432 um grid
set cap_width [expr {floor(($die_width - $lanes_width) / 2 / 0.432) * 0.432}]
set margin_x 0.864
set margin_y 1.08

# Rows and tracks
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source $::env(MAKE_TRACKS)

# Place the lanes in a row
set x $cap_width
foreach lane $lanes {
  place_macro -macro_name [$lane getName] -location [list $x $south_margin] -orientation R0
  set x [expr {$x + $lane_width + $channel_width}]
}
set strip_y [expr {$south_margin + $lane_height}]

# Block the channels between lanes
# Logic there would drive long wires over the lanes, where no buffer can stand.
set channels {}
set x [expr {$cap_width + $lane_width}]
for {set k 1} {$k < $lane_count} {incr k} {
  set channel [list [expr {round($x * $dbu)}] [expr {round($margin_y * $dbu)}] \
    [expr {round(($x + $channel_width) * $dbu)}] [expr {round($strip_y * $dbu)}]]
  odb::dbBlockage_create $block {*}$channel
  lappend channels $channel
  set x [expr {$x + $lane_width + $channel_width}]
}

# Place the header queue
set queue [lindex $queue_macros 0]
set queue_width [expr {double([[$queue getMaster] getWidth]) / $dbu}]
set queue_height [expr {double([[$queue getMaster] getHeight]) / $dbu}]
set queue_x [expr {$cap_width - 2.16 - $queue_width}]
place_macro -macro_name [$queue getName] -location [list $queue_x $margin_y] -orientation R0

# Place the FIFO macros as two mirrored columns
# Keep halos between the block, the queue and the two rows, since abutted macros overflowed
# global routing (run R2). Origins sit on the 0.048 um grid, where macro pins meet M4 tracks.
set fifo_master [[lindex $fifo_macros 0] getMaster]
set fifo_width [expr {double([$fifo_master getWidth]) / $dbu}]
set fifo_height [expr {double([$fifo_master getHeight]) / $dbu}]
set pin_channel 5.04
set fifo_x [expr {$margin_x + 2.16}]
set fifo_gap 4.32
set fifo_lower_y [expr {ceil(($margin_y + $queue_height + $fifo_gap) / 0.048) * 0.048}]
set fifo_upper_y [expr {ceil(($fifo_lower_y + $fifo_height + $fifo_gap) / 0.048) * 0.048}]
if {$fifo_upper_y + $fifo_height > $strip_y || $fifo_x + 2 * $fifo_width + $pin_channel > $queue_x} {
  error "floorplan: the FIFO macros do not fit in the west cap"
}
set fifo_sites [list \
  [list $fifo_x $fifo_upper_y MY] \
  [list $fifo_x $fifo_lower_y MY] \
  [list [expr {$fifo_x + $fifo_width + $pin_channel}] $fifo_upper_y R0] \
  [list [expr {$fifo_x + $fifo_width + $pin_channel}] $fifo_lower_y R0]]
foreach macro $fifo_macros site $fifo_sites {
  lassign $site x y orientation
  place_macro -macro_name [$macro getName] -location [list $x $y] -orientation $orientation
}

# Place the output macros
set output_master [[lindex $output_macros 0] getMaster]
set output_width [expr {double([$output_master getWidth]) / $dbu}]
set logic_channel 10.8
set east_cap_x [expr {$cap_width + $lanes_width}]
set output_x [expr {$east_cap_x + 2.16}]
place_macro -macro_name [[lindex $output_macros 0] getName] -location [list $output_x $margin_y] -orientation MY
place_macro -macro_name [[lindex $output_macros 1] getName] \
  -location [list [expr {$output_x + $output_width + $logic_channel}] $margin_y] -orientation R0

# Place the stream pins in bit order
# Spread the inputs above and below the FIFO block, alternately on M4 and M6, since packed below
# it on M4 they overflowed global routing (run R2) and missed setup (run R4).
suppress_message PPL 70
set track_pitch 0.048
set track_offset 0.012
set m6_pitch 0.064
set m6_offset 0.016
set fifo_top_y [expr {$fifo_upper_y + $fifo_height}]

# Tell whether an M6 track runs on or beside a supply strap
# The grid's M6 pairs start 0.513 um above the core and take 0.672 um of every 5.4 um.
proc on_m6_strap {y core_y} {
  set position [expr {fmod($y - $core_y - 0.513 + 5.4, 5.4)}]
  return [expr {$position > 5.4 - 0.1 || $position < 0.672 + 0.1}]
}
set west_ranges [list [list [expr {$margin_y + 1.0}] [expr {$fifo_lower_y - 1.0}]] [list [expr {$fifo_top_y + 1.0}] [expr {$die_height - $margin_y - 1.0}]]]
set east_ranges [list [list [expr {$margin_y + 1.0}] [expr {$die_height - $margin_y - 1.0}]]]
foreach {edge names} {west {in_valid in_ready in_data} east {out_valid out_ready out_data}} {
  set pins {}
  foreach base $names {
    set bits {}
    foreach bterm [$block getBTerms] {
      if {[regexp "^${base}(\\\[(\[0-9\]+)\\\])?\$" [$bterm getName] -> bracket index]} {
        lappend bits [list [expr {$index eq "" ? 0 : $index}] [$bterm getName]]
      }
    }
    foreach bit [lsort -integer -decreasing -index 0 $bits] {
      lappend pins [lindex $bit 1]
    }
  }

  # Spread the pins over the free ranges
  set edge_x [expr {$edge eq "west" ? 0 : $die_width}]
  set ranges [expr {$edge eq "west" ? $west_ranges : $east_ranges}]
  set free 0.0
  foreach range $ranges {
    set free [expr {$free + [lindex $range 1] - [lindex $range 0]}]
  }
  set step [expr {$free / [llength $pins]}]
  set ranges [lreverse $ranges]
  set index 0
  foreach name $pins {
    set offset [expr {$index * $step}]
    foreach range $ranges {
      lassign $range low high
      if {$offset <= $high - $low} {
        set y [expr {$high - $offset}]
        break
      }
      set offset [expr {$offset - ($high - $low)}]
    }
    set m6_track [expr {round(($y - $m6_offset) / $m6_pitch) * $m6_pitch + $m6_offset}]
    if {$edge eq "west" && $index % 2 == 1 && ![on_m6_strap $m6_track $margin_y]} {
      set y_track $m6_track
      place_pin -pin_name $name -layer M6 -location [list $edge_x $y_track] -pin_size {0.256 0.032} -force_to_die_boundary
    } else {
      set y_track [expr {round(($y - $track_offset) / $track_pitch) * $track_pitch + $track_offset}]
      place_pin -pin_name $name -layer M4 -location [list $edge_x $y_track] -pin_size {0.192 0.024} -force_to_die_boundary
    }
    incr index
  }
}

# Place clock, reset and scan pins
set centre [expr {$die_width / 2}]
set_io_pin_constraint -region "top:[expr {$centre - 20}]-[expr {$centre + 20}]" \
  -pin_names {gclk sclk gclk_rst_n sclk_rst_n scan_en test_mode scan_in* scan_out*}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.192

# Insert tap cells
# Rows start one row above the grid's halo over a macro: the M5 straps stop at the halo, so the
# VSS rail on its edge is fed only from the channels, 146 um apart over a lane, and a clock buffer
# on it over lane 1 dropped 2.87% of the supply at sign-off (run R30, SO47).
set halo_x 2.0
set halo_y 2.43
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y

# Remove taps and rows from the channels
# Sign-off counts a row without taps against the tap rule, so the rows go too.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(TAP_CELL_NAME)} {
    continue
  }
  set box [$inst getBBox]
  foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
      odb::dbInst_destroy $inst
      break
    }
  }
}

foreach row [$block getRows] {
  set box [$row getBBox]
  foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
      odb::dbRow_destroy $row
      break
    }
  }
}

# Report the die
set report [open $::env(REPORTS_DIR)/outline.txt w]
puts $report "lane_um [format %.3f $lane_width] x [format %.3f $lane_height]"
puts $report "die_um [format %.3f $die_width] x [format %.3f $die_height]"
puts $report "north_strip_um [format %.3f [expr {$die_height - $strip_y}]]"
close $report
puts "floorplan: die [format %.2f $die_width] x [format %.2f $die_height] um with lanes of [format %.2f $lane_width] x [format %.2f $lane_height] um"
