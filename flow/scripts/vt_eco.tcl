# Threshold-voltage ECO on the routed database

# Libraries of both corners
source $::env(REPO_DIR)/flow/scripts/corners.tcl

# Open the last routed database
read_db $::env(RESULTS_DIR)/5_5_eco.odb

# List the swaps for the finishing stage
# A database written after extraction loses the router's patches (run R7), so only a list is
# written here.
proc write_swaps {swaps} {
  set file [open $::env(RESULTS_DIR)/5_6_vt.txt w]
  puts $file "# Threshold-voltage swaps on 5_5_eco.odb, written by flow/scripts/vt_eco.tcl: instance and new master"
  foreach swap $swaps {
    puts $file [list {*}$swap]
  }
  close $file
}

# Skip without a setup margin
if {![info exists ::env(VT_ECO_SETUP_MARGIN)]} {
  puts "vt_eco: the level takes no threshold-voltage ECO"
  write_swaps {}
  exit
}
set setup_margin $::env(VT_ECO_SETUP_MARGIN)
set hold_margin $::env(VT_ECO_HOLD_MARGIN)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]

# Extract and time at both corners
# A swap between flavours keeps outline and pins, so the routed wires stay as they are.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_6_vt_before.spef
read_spef -corner SS $::env(RESULTS_DIR)/5_6_vt_before.spef
read_spef -corner FF $::env(RESULTS_DIR)/5_6_vt_before.spef
read_sdc $::env(SDC_FILE)
report_corners 5_6_vt_before

# Next faster flavour
proc faster_master {master} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} [$master getName] -> base flavour]} {
    return ""
  }
  set next [dict get {R L L SL SL ""} $flavour]
  if {$next eq ""} {
    return ""
  }
  set other [[ord::get_db] findMaster ${base}_ASAP7_75t_$next]
  if {$other eq "NULL" || [$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]} {
    return ""
  }
  return $other
}

# Hold slack through a cell, in ps
proc hold_slack {pin} {
  set slack [get_property $pin slack_min]
  return [expr {$slack eq "" ? 1e6 : $slack}]
}

# Speed up paths below the setup margin, slowest stage first
# A swap stands only where hold through the cell keeps its margin. Clock cells and macros are left alone.
set swaps {}
set stuck {}
for {set pass 0} {$pass < 400} {incr pass} {
  set ends [find_timing_paths -path_delay max -scenes SS -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $setup_margin -sort_by_slack]
  set end ""
  foreach candidate $ends {
    if {[lsearch -exact $stuck [get_full_name [$candidate pin]]] < 0} {
      set end $candidate
      break
    }
  }
  if {$end eq ""} {
    break
  }
  set endpoint [get_full_name [$end pin]]
  set slack [sta::time_sta_ui [$end slack]]
  set stages {}
  set previous ""
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "output"} {
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if {[[[sta::sta_to_db_pin $pin] getNet] getSigType] ne "CLOCK" && [faster_master [$inst getMaster]] ne ""} {
        lappend stages [list [expr {$arrival - $previous}] $inst $pin]
      }
    }
    set previous $arrival
  }
  set swapped 0
  foreach stage [lsort -real -decreasing -index 0 $stages] {
    set inst [lindex $stage 1]
    set master [$inst getMaster]
    set faster [faster_master $master]
    replace_cell [$inst getName] [lindex [get_lib_cells */[$faster getName]] 0]
    if {[hold_slack [lindex $stage 2]] < $hold_margin} {
      replace_cell [$inst getName] [lindex [get_lib_cells */[$master getName]] 0]
      continue
    }
    lappend swaps [list [$inst getName] [$faster getName]]
    incr swapped
    puts [format "vt_eco: %s %s to %s for %s (%.1f ps)" [$inst getName] [$master getName] [$faster getName] \
      $endpoint $slack]
    break
  }
  if {!$swapped} {
    puts [format "vt_eco: no swap left for %s (%.1f ps)" $endpoint $slack]
    lappend stuck $endpoint
  }
}
puts "vt_eco: [llength $swaps] cells swapped, [llength $stuck] endpoints left below $setup_margin ps"
report_corners 5_6_vt

# Save the list
write_swaps $swaps
