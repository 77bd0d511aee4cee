# Hand-off SDC read back

# Name the level, the mode, the corner and the SDC
set level $::env(DESIGN_NAME)
set mode $::env(SIGNOFF_MODE)
set corner $::env(SIGNOFF_CORNER)
set sdc_file $::env(CHECK_SDC)
set check_name "handoff_sdc $level $mode $corner"
set ::SIGNOFF_MODE $mode
set ::SIGNOFF_CORNER $corner
unset -nocomplain ::env(WRITE_VIEWS)
set failures {}

# Check the inputs
set inputs [list $sdc_file $::env(CHECK_NETLIST) $::env(CHECK_SPEF)]
if {$::env(CHECK_DERATES) ne ""} {
  lappend inputs $::env(CHECK_DERATES)
}
foreach path $inputs {
  if {![file readable $path] || [file size $path] == 0} {
    error "$check_name: $path is missing or empty"
  }
  puts "$check_name: reading $path"
}

# Read the cells of the corner and the hand-off netlist
# The LEFs give openroad the block masters, which the mean clock arrival of the level's own SDC
# leaves out, as it does on the routed database.
read_lef $::env(TECH_LEF)
foreach lef_file [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef_file
}
source $::env(PLATFORM_TCL)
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
read_verilog $::env(CHECK_NETLIST)
link_design $level
read_spef $::env(CHECK_SPEF)

# Read the SDC and count what it names
# Any warning while the SDC is read fails the check, because OpenSTA only warns when a name
# matches nothing and then leaves the constraint off.
set ::clock_tree_built 1
sta::redirect_string_begin
set read_failed [catch {
  read_sdc $sdc_file
  if {$::env(CHECK_DERATES) ne ""} {
    source $::env(CHECK_DERATES)
  }
} read_message]
set read_log [sta::redirect_string_end]
set warnings [regexp -all -inline -line {^.*(?:Warning|Error|WARNING|ERROR).*$} $read_log]
foreach line $warnings {
  puts "$check_name: $line"
}
if {$read_failed} {
  lappend failures "reading stopped: $read_message"
}
set sdc [open $sdc_file]
set names [regexp -all -inline {\[get_(?:ports|pins|cells|nets|clocks|lib_cells) } [read $sdc]]
close $sdc
puts "$check_name: [llength $names] object lists read, [llength $warnings] warnings"
if {[llength $warnings]} {
  lappend failures "[llength $warnings] warnings while reading $sdc_file"
}

# Report the worst slack, over all paths and over the port paths
# The port paths are where the resolved delays act.
proc format_slack {slack} {
  return [expr {$slack eq "none" ? "none" : [format "%.4f ps" $slack]}]
}
proc worst_slack {side args} {
  set worst none
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] {
    set slack [get_property $path_end slack]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
set slacks [dict create]
foreach {side check} {max setup min hold} {
  dict set slacks $check [worst_slack $side]
  dict set slacks input_$check [worst_slack $side -from [all_inputs -no_clocks]]
  dict set slacks output_$check [worst_slack $side -to [all_outputs]]
}
dict for {name slack} $slacks {
  puts "$check_name: worst $name slack [format_slack $slack]"
}

# Compare with the level's own SDC
set report_lines [list "sdc $sdc_file" "object_lists [llength $names]" "warnings [llength $warnings]"]
dict for {name slack} $slacks {
  lappend report_lines "$name $slack"
}
set reference $::env(CHECK_REFERENCE)
if {$reference ne ""} {
  if {![file readable $reference]} {
    lappend failures "no slack of the level's own SDC in $reference"
  } else {
    set own [dict create]
    set file [open $reference]
    foreach line [split [read $file] "\n"] {
      dict set own [lindex $line 0] [lindex $line 1]
    }
    close $file
    dict for {name slack} $slacks {
      set own_slack [dict get $own $name]
      if {$slack eq "none" || $own_slack eq "none"} {
        set difference [expr {$slack eq $own_slack ? 0.0 : "none"}]
      } else {
        set difference [expr {$slack - $own_slack}]
      }
      puts "$check_name: $name slack [format_slack $slack] against [format_slack $own_slack] with the level's own SDC, difference [format_slack $difference]"
      lappend report_lines "${name}_own $own_slack"
      if {$difference eq "none" || abs($difference) > 0.1} {
        lappend failures "$name slack [format_slack $slack] against [format_slack $own_slack]"
      }
    }
  }
}

# Give the verdict, and write the report only on a pass so that make runs a failed check again
foreach failure $failures {
  puts "$check_name: failed: $failure"
}
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts "$check_name: $verdict"
if {$verdict eq "PASS"} {
  file mkdir [file dirname $::env(CHECK_REPORT)]
  set file [open $::env(CHECK_REPORT) w]
  puts $file [join $report_lines "\n"]
  close $file
}
exit [expr {$verdict eq "PASS" ? 0 : 1}]
