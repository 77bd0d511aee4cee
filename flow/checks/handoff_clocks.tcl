# Clock sinks of the hand-off

# Name the level, the mode, the corner and the SDC
set level $::env(DESIGN_NAME)
set mode $::env(SIGNOFF_MODE)
set corner $::env(SIGNOFF_CORNER)
set sdc_file $::env(CHECK_SDC)
set check_name "handoff_clocks $level $mode $corner"
unset -nocomplain ::env(WRITE_VIEWS)
set failures {}

# Check the inputs
foreach path [list $sdc_file $::env(CHECK_DERATES) $::env(CHECK_NETLIST) $::env(CHECK_SPEF)] {
  if {![file readable $path] || [file size $path] == 0} {
    error "$check_name: $path is missing or empty"
  }
  puts "$check_name: reading $path"
}

# Read the cells of the corner, with the hand-off SEQ copies
source $::env(REPO_DIR)/flow/scripts/seq_liberty.tcl
set corner_libs [seq_liberty_copies [dict get [list SS $::env(WC_NLDM_LIB_FILES) FF $::env(BC_NLDM_LIB_FILES)] $corner]]
foreach lib_file $::env(ADDITIONAL_LIBS) {
  set corner_file [string map [list _SS.lib _$corner.lib] $lib_file]
  if {[file exists $corner_file]} {
    set lib_file $corner_file
  }
  lappend corner_libs $lib_file
}
foreach lib_file $corner_libs {
  read_liberty $lib_file
}

# Read the hand-off netlist, parasitics and constraints, as you would
read_verilog $::env(CHECK_NETLIST)
link_design $level
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc $sdc_file
source $::env(CHECK_DERATES)
puts "$check_name: $level read with [file tail $sdc_file]"

# Sort register clock pins by the clocks that arrive there
set clock_pins [all_registers -clock_pins]
set sinks [dict create]
foreach clock [all_clocks] {
  dict set sinks [get_name $clock] 0
}
set unclocked {}
foreach pin $clock_pins {
  set clocks [get_property $pin clocks]
  set arrival [get_property $pin arrival_max_rise]
  if {![llength $clocks] || ![string is double -strict $arrival] || abs($arrival) > 1e6} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  foreach clock $clocks {
    dict incr sinks [get_name $clock]
  }
}

# Judge every register and every clock
set lines [list [format "%-10s %-5s %-6s %-6s %10s %10s" level mode corner clock sinks registers]]
dict for {clock count} $sinks {
  lappend lines [format "%-10s %-5s %-6s %-6s %10d %10d" $level $mode $corner $clock $count [llength $clock_pins]]
  if {!$count} {
    lappend failures "$clock reaches no register"
  }
}
lappend lines [format "%-10s %-5s %-6s %-6s %10d %10d" $level $mode $corner none [llength $unclocked] [llength $clock_pins]]
if {[llength $unclocked]} {
  lappend failures "[llength $unclocked] of [llength $clock_pins] registers have no clock (for example [lindex [lsort $unclocked] 0])"
}
foreach line $lines {
  puts "$check_name: $line"
}

# Give the verdict, and write the table only on a pass so that make runs a failed check again
foreach failure $failures {
  puts "$check_name: failed: $failure"
}
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts "$check_name: $verdict"
if {$verdict eq "PASS"} {
  file mkdir [file dirname $::env(CHECK_REPORT)]
  set file [open $::env(CHECK_REPORT) w]
  puts $file [join [concat [list "sdc $sdc_file" "seq_liberty $::env(SEQ_LIBERTY_DIR)"] $lines] "\n"]
  close $file
}
exit [expr {$verdict eq "PASS" ? 0 : 1}]
