# Electrical rules by mode and corner

# Name the level, the mode and the corner
set level $::env(DESIGN_NAME)
set mode $::env(SIGNOFF_MODE)
set corner $::env(SIGNOFF_CORNER)
set check_name "electrical $level $mode $corner"
set ::SIGNOFF_MODE $mode
set ::SIGNOFF_CORNER $corner
if {$mode ni {func shift} || $corner ni {SS TT FF}} {
  error "$check_name: no such mode or corner"
}
sta::set_thread_count 2
set failures {}
set report_lines {}

# Print and keep a report line
proc say {text} {
  global check_name report_lines
  puts "$check_name: $text"
  lappend report_lines $text
}

# Check the inputs
foreach variable {CHECK_NETLIST CHECK_SPEF CHECK_SDC} {
  set path $::env($variable)
  if {![file readable $path] || [file size $path] == 0} {
    error "$check_name: $variable $path is missing or empty"
  }
  say "[string tolower $variable] $path"
}

# Read the corner's cells, the SEQ copies and the block views
# The SEQ copies pass the clock through the gates in both modes, as sign-off reads them.
source $::env(REPO_DIR)/flow/scripts/seq_liberty.tcl
set corner_libs [dict get [list SS $::env(WC_NLDM_LIB_FILES) TT $::env(TC_NLDM_LIB_FILES) \
  FF $::env(BC_NLDM_LIB_FILES)] $corner]
set corner_libs [seq_liberty_copies $corner_libs]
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

# Read the level as handed off
# Keep the SDC's clock-path transition limit, which the timer's own rule report leaves out on a
# propagated tree: it held the lane's tree buffers to the 90 ps of data nets.
read_verilog $::env(CHECK_NETLIST)
link_design $level
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
set ::clock_path_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {[lsearch -exact $args -clock_path] >= 0} {
    lappend ::clock_path_limits [lindex [lsearch -all -inline -not -regexp $args {^-}] 0]
  }
  sdc_set_max_transition {*}$args
}
read_sdc $::env(CHECK_SDC)
rename set_max_transition {}
rename sdc_set_max_transition set_max_transition
if {![llength $::clock_path_limits]} {
  error "$check_name: the SDC sets no clock-path transition limit"
}
set clock_limit [tcl::mathfunc::min {*}$::clock_path_limits]
say "clock-path transition limit $clock_limit ps"

# Wrap the timer's report of one rule in a string
proc capture_report {rule} {
  sta::redirect_string_begin
  report_check_types -$rule -violators -digits 4
  return [sta::redirect_string_end]
}

# Read the pins that miss a rule from the timer's report
# Every line of a section is a heading or a pin that misses its limit, so any other line fails
# the check rather than being skipped.
proc rule_misses {rule} {
  global failures
  set misses [dict create]
  foreach line [split [capture_report $rule] "\n"] {
    set line [string trim $line]
    if {$line eq "" || $line eq [string map {_ " "} $rule] || [string match "Pin *" $line]
        || [regexp {^-+$} $line]} {
      continue
    }
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)$} $line -> pin limit value slack]} {
      dict set misses $pin [list $limit $value]
    } else {
      lappend failures "$rule: unread report line '$line'"
    }
  }
  return $misses
}

# Judge clock-path slew on every pin that a clock reaches and on the clock ports
set clock_objects {}
foreach pin [get_pins -hierarchical *] {
  if {[llength [get_property $pin clocks]]} {
    lappend clock_objects $pin
  }
}
foreach clock [all_clocks] {
  lappend clock_objects {*}[get_property $clock sources]
}
set clock_count 0
set slew_misses [rule_misses max_slew]
set clock_misses 0
set clock_names [dict create]
foreach object $clock_objects {
  dict set clock_names [get_full_name $object] 1
  incr clock_count
  set slew [get_property $object slew_max]
  if {$slew eq "" || $slew <= $clock_limit} {
    continue
  }
  incr clock_misses
  set name [get_full_name $object]
  if {![dict exists $slew_misses $name] || [lindex [dict get $slew_misses $name] 0] > $clock_limit} {
    dict set slew_misses $name [list [format %.4f $clock_limit] [format %.4f $slew]]
  }
}
say "$clock_count pins and ports on clock paths, $clock_misses over $clock_limit ps"

# Judge slew, capacitance and fanout
# Slew carries the clock-path misses as well as the timer's own.
foreach {rule item} {max_slew slew max_capacitance capacitance max_fanout fanout} {
  set misses [expr {$rule eq "max_slew" ? $slew_misses : [rule_misses $rule]}]
  set rows {}
  dict for {name found} $misses {
    lassign $found limit value
    lappend rows [list $name $limit $value [expr {$limit - $value}] [dict exists $clock_names $name]]
  }
  set rows [lsort -real -index 3 $rows]
  set on_clock [llength [lmap row $rows {expr {[lindex $row 4] ? 1 : [continue]}}]]
  set line [format "%s/%s/%s: %d pins over" $item $mode $corner [llength $rows]]
  if {[llength $rows]} {
    set worst [lmap row [lrange $rows 0 1] {format "%s %s (at most %s)" [lindex $row 0] [lindex $row 2] [lindex $row 1]}]
    append line "; worst [join $worst {, }]; $on_clock on clock paths"
    lappend failures "$item/$mode/$corner: [llength $rows] pins over"
  }
  say $line
  foreach row $rows {
    say [format "  %-72s limit %9s  value %9s%s" [lindex $row 0] [lindex $row 1] [lindex $row 2] \
      [expr {[lindex $row 4] ? "  clock path" : ""}]]
  }
}

# Write the report and the verdict
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
foreach failure $failures {
  say "failed: $failure"
}
say "$mode $corner $verdict"
file mkdir $::env(REPORTS_DIR)
set report [open $::env(REPORTS_DIR)/electrical_${mode}_$corner.txt w]
puts $report [join $report_lines "\n"]
close $report
exit [expr {$verdict eq "PASS" ? 0 : 1}]
