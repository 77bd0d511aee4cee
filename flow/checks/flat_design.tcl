# Flat design of both levels

# Name the check and the corner
# The caller sets check_name. SIGNOFF_CORNER also picks the derates in the SDC.
set corner $::env(SIGNOFF_CORNER)
if {$corner ni {SS FF}} {
  error "$check_name: SIGNOFF_CORNER is $corner, not SS or FF"
}
# The checks time func mode. A report that sets ::SIGNOFF_MODE first keeps its own.
if {![info exists ::SIGNOFF_MODE]} {
  set ::SIGNOFF_MODE func
}
sta::set_thread_count 4
set start_time [clock seconds]

# Print and keep a report line
set report_lines {}
proc say {text} {
  global check_name report_lines
  puts "$check_name: $text"
  lappend report_lines $text
}

# Write report and verdict, then exit
proc end_check {failures} {
  global check_name corner report_lines
  set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
  foreach failure $failures {
    say "failed: $failure"
  }
  say "$corner $verdict"
  file mkdir $::env(REPORTS_DIR)
  set report [open $::env(REPORTS_DIR)/${check_name}_$corner.txt w]
  puts $report [join $report_lines "\n"]
  close $report
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# Check the inputs
foreach variable {TOP_NETLIST TOP_SPEF LANE_NETLIST LANE_SPEF TOP_SDC} {
  set path $::env($variable)
  if {![file readable $path] || [file size $path] == 0} {
    error "$check_name: $variable $path is missing or empty"
  }
  say "[string tolower $variable] $path ([clock format [file mtime $path] -format {%Y-%m-%d %H:%M}])"
}

# Read the cells of the corner and the SRAM views
# The SRAMs have a typical view only, so their paths are estimates at either corner.
set corner_libs [dict get [list SS $::env(WC_NLDM_LIB_FILES) FF $::env(BC_NLDM_LIB_FILES)] $corner]

# Read the SEQ copies where the caller names them
# Checks that compare with views written from the stock files leave SEQ_LIBERTY_DIR unset.
set seq_source stock
if {[info exists ::env(SEQ_LIBERTY_DIR)] && $::env(SEQ_LIBERTY_DIR) ne ""} {
  source $::env(REPO_DIR)/flow/scripts/seq_liberty.tcl
  set corner_libs [seq_liberty_copies $corner_libs]
  set seq_source $::env(SEQ_LIBERTY_DIR)
}
foreach lib_file $corner_libs {
  read_liberty $lib_file
}
foreach macro {fakeregfile_64x64 fakeram7_64x256 fakeram_256x128 fakeram_256x64} {
  read_liberty $::env(PLATFORM_DIR)/lib/NLDM/$macro.lib
}
say "[llength $corner_libs] cell libraries at $corner and 4 SRAM views read, SEQ cells from $seq_source"

# Link the top with the lane's netlist
# Fillers, decaps and taps become black boxes, and any other missing module fails the check.
sta::redirect_string_begin
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
set linked [link_design kura_tes]
set link_log [sta::redirect_string_end]
set link_problems 0
set physical_only 0
foreach line [split $link_log "\n"] {
  if {![string match *Warning* $line] && ![string match *Error* $line]} {
    continue
  }
  if {[regexp {module (TAPCELL|FILLER|DECAP)\S* not found} $line]} {
    incr physical_only
    continue
  }
  puts "$check_name: $line"
  incr link_problems
}
if {!$linked || $link_problems} {
  error "$check_name: linking kura_tes raised $link_problems problems"
}
set lanes {}
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  set instance [get_cells -quiet $lane]
  if {![llength $instance] || [get_property $instance ref_name] ne "kura_lane"} {
    error "$check_name: no kura_lane instance $lane in the top"
  }
  lappend lanes $lane
}
say "linked kura_tes with 4 lanes, $physical_only physical-only masters left as black boxes"

# Read the top's constraints after the tree, in the mode picked above
# WRITE_VIEWS would leave the input drivers and the derates out, as for a timing view.
unset -nocomplain ::env(WRITE_VIEWS)
sta::redirect_string_begin
set ::clock_tree_built 1
set sdc_failed [catch {read_sdc $::env(TOP_SDC)} sdc_message]
set sdc_log [sta::redirect_string_end]
set sdc_warnings [regexp -all -inline -line {^.*(Warning|Error).*$} $sdc_log]
foreach {line kind} $sdc_warnings {
  puts "$check_name: $line"
}
if {$sdc_failed || [llength $sdc_warnings]} {
  error "$check_name: the SDC raised [expr {[llength $sdc_warnings] / 2}] warnings[expr {$sdc_failed ? " and stopped: $sdc_message" : ""}]"
}
foreach clock {gclk sclk} {
  if {![get_property [get_clocks $clock] is_propagated]} {
    error "$check_name: $clock is not propagated"
  }
}
say "constraints read in $::SIGNOFF_MODE mode at $corner, clocks propagated"

# Read the top's parasitics, then the lane's for each copy
# Only the last lane's open spine outputs may raise a warning.
sta::redirect_string_begin
read_spef $::env(TOP_SPEF)
foreach lane $lanes {
  read_spef -path $lane $::env(LANE_SPEF)
}
report_parasitic_annotation -report_unannotated
set spef_log [sta::redirect_string_end]
set open_ports 0
set spef_problems 0
set unannotated {}
set section ""
foreach line [split $spef_log "\n"] {
  if {[regexp {(spine_out_\S+) not connected to net u_lane3/(\S+)\.$} $line -> pin net] && $pin eq $net} {
    incr open_ports
  } elseif {[string match *Warning* $line] || [string match *Error* $line]} {
    puts "$check_name: $line"
    incr spef_problems
  } elseif {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
    set section [expr {$partial eq "" ? "unannotated" : "partial"}]
  } elseif {$section eq "unannotated" && [regexp {^\s+(\S+)$} $line -> pin_name]} {
    lappend unannotated $pin_name
  } elseif {$section eq "partial" && [regexp {^\s+(\S+)$} $line -> pin_name]} {
    puts "$check_name: partly annotated net at $pin_name"
    incr spef_problems
  }
}
if {$spef_problems} {
  error "$check_name: reading the parasitics raised $spef_problems warnings"
}

# Allow only drivers whose net has no load
# A top-level port's net carries the port's name.
set loaded_unannotated 0
foreach pin_name $unannotated {
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[llength [get_ports -quiet $pin_name]]} {
    set net [get_nets -quiet $pin_name]
  } else {
    puts "$check_name: no pin $pin_name"
    incr loaded_unannotated
    continue
  }
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    puts "$check_name: no parasitics on the loaded net of $pin_name"
    incr loaded_unannotated
  }
}
if {$loaded_unannotated} {
  error "$check_name: $loaded_unannotated loaded nets without parasitics"
}
say "parasitics read: top once, lane 4 times; $open_ports open spine outputs of u_lane3, [llength $unannotated] unannotated drivers without a load"
