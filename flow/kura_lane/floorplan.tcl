# Lane outline, banks and pins

source $::env(REPO_DIR)/flow/scripts/die_plan.tcl
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Measure the scan netlist
set cell_area 0.0
set macro_area 0.0
set sram_inputs 0
set banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend banks $inst
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && ![string match *clk* [$mterm getName]]} {
        incr sram_inputs
      }
    }
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Count hold padding on the SRAM inputs
# Every SRAM input needs about 50 ps of hold at every corner, which takes about five buffers.
set hold_master [$db findMaster [lindex $::env(HOLD_BUF_CELL) 0]]
set hold_area [expr {5 * $sram_inputs * double([$hold_master getWidth]) * [$hold_master getHeight] / $dbu / $dbu}]
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {double([$tap_master getWidth]) * [$tap_master getHeight] / $dbu / $dbu}]

# Size the core at 54% utilization
set utilization 0.54
set tap_distance 25.0
set row_height 0.27
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set halo_x 2.0
set halo_y 2.16
set min_core_height [expr {2 * $bank_height + 2 * $halo_y + 10 * $row_height}]

# Leave two halos between stacked banks
# Abutted banks left M4 spacing markers at the seams that the router could not clear (run R1).
set bank_gap [expr {2 * $halo_y}]

# Pick the core height for a 5:1 die
set best ""
for {set core_height [expr {ceil($min_core_height / 2.16) * 2.16}]} {$core_height < 200.0} {set core_height [expr {$core_height + 2.16}]} {
  set taps [expr {($core_height / $row_height) * (100.0 / $tap_distance + 2)}]
  set needed [expr {($cell_area + $hold_area + $macro_area + $taps * $tap_area) / $utilization}]
  set lane_width [expr {ceil(($needed / $core_height + 2 * $lane_margin_x) / 0.432) * 0.432}]
  set lane_height [expr {$core_height + 2 * $lane_margin_y}]
  set die_width [expr {2 * $cap_width + $lane_count * $lane_width + ($lane_count - 1) * $channel_width}]
  set die_height [expr {$lane_height + $strip_height + $south_margin}]
  set mismatch [expr {abs($die_width - $die_aspect * $die_height)}]
  if {$best eq "" || $mismatch < [lindex $best 0]} {
    set best [list $mismatch $core_height $lane_width $lane_height $die_width $die_height]
  }
}
lassign $best mismatch core_height lane_width lane_height die_width die_height
set core_width [expr {$lane_width - 2 * $lane_margin_x}]
set core_area [expr {$core_width * $core_height}]

# Rows and tracks
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $lane_width $lane_height] \
  -core_area [list $lane_margin_x $lane_margin_y [expr {$lane_margin_x + $core_width}] [expr {$lane_margin_y + $core_height}]]
source $::env(MAKE_TRACKS)

# Place the banks in two columns of two around the gather column
# Bank k holds component k. The west column is mirrored so that every pin edge faces the column.
set gather_width 21.6
set center_x [expr {$lane_margin_x + $core_width / 2}]
set west_x [expr {$center_x - $gather_width / 2 - $bank_width}]
set east_x [expr {$center_x + $gather_width / 2}]
set south_y $lane_margin_y
set north_y [expr {$lane_margin_y + $bank_height + $bank_gap}]
set banks [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
set sites [list \
  [list $west_x $south_y MY] \
  [list $west_x $north_y MY] \
  [list $east_x $south_y R0] \
  [list $east_x $north_y R0]]
foreach bank $banks site $sites {
  lassign $site x y orientation
  place_macro -macro_name [$bank getName] -location [list $x $y] -orientation $orientation
}

# Order chain ports, high bit first
set chain_names {spine_in_fill_valid spine_in_fill_group spine_in_fill_data spine_in_cmd_valid spine_in_cmd result_in_valid result_in_slot result_in_high result_in_data}
set west_pins {}
foreach base $chain_names {
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^${base}(\\\[(\[0-9\]+)\\\])?\$" [$bterm getName] -> bracket index]} {
      lappend bits [list [expr {$index eq "" ? 0 : $index}] [$bterm getName]]
    }
  }
  foreach bit [lsort -integer -decreasing -index 0 $bits] {
    lappend west_pins [lindex $bit 1]
  }
}

# Place the chain pins west and east
# Matching heights let the top join lane k to lane k + 1 with straight wires across the channel.
suppress_message PPL 70
set track_pitch 0.048
set track_offset 0.012
set first_y [expr {$lane_margin_y + 1.0}]
set last_y [expr {$lane_height - $lane_margin_y - 1.0}]
set step [expr {floor(($last_y - $first_y) / [llength $west_pins] / $track_pitch) * $track_pitch}]
set y [expr {$last_y}]
foreach name $west_pins {
  set y_track [expr {round(($y - $track_offset) / $track_pitch) * $track_pitch + $track_offset}]
  place_pin -pin_name $name -layer M4 -location [list 0 $y_track] -pin_size {0.192 0.024} -force_to_die_boundary
  place_pin -pin_name [string map {_in_ _out_} $name] -layer M4 -location [list $lane_width $y_track] -pin_size {0.192 0.024} -force_to_die_boundary
  set y [expr {$y - $step}]
}

# Place the north-edge pins
set clock_x [expr {round($lane_width / 2 / $track_pitch) * $track_pitch + $track_offset}]
place_pin -pin_name gclk -layer M5 -location [list $clock_x $lane_height] -pin_size {0.024 0.192} -force_to_die_boundary
set_io_pin_constraint -region top:* -pin_names {rst_n lane_id* scan_en test_mode scan_in* scan_out* credit_*}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.192

# Rows cut around the banks and taps
tapcell -distance $tap_distance \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y

# Report the derivation
set tap_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TAP_CELL_NAME)} {
    incr tap_count
  }
}
set used [expr {$cell_area + $hold_area + $macro_area + $tap_count * $tap_area}]
set report [open $::env(REPORTS_DIR)/outline.txt w]
puts $report "cells_um2 [format %.1f $cell_area]"
puts $report "sram_inputs $sram_inputs"
puts $report "hold_padding_um2 [format %.1f $hold_area]"
puts $report "macros_um2 [format %.1f $macro_area]"
puts $report "taps $tap_count"
puts $report "core_um [format %.3f $core_width] x [format %.3f $core_height]"
puts $report "lane_um [format %.3f $lane_width] x [format %.3f $lane_height]"
puts $report "die_um [format %.3f $die_width] x [format %.3f $die_height]"
puts $report "utilization_pct [format %.1f [expr {100.0 * $used / $core_area}]]"
close $report
puts "floorplan: lane [format %.2f $lane_width] x [format %.2f $lane_height] um, die [format %.2f $die_width] x [format %.2f $die_height] um, utilization [format %.1f [expr {100.0 * $used / $core_area}]]%"
