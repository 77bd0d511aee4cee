# Aging timing report

# Pick the level, mode and corner
# Use one corner a session, since OpenSTA mixes the delays of corners loaded together.
set check_name timing_report
set level $::env(REPORT_LEVEL)
set mode $::env(REPORT_MODE)
set corner $::env(SIGNOFF_CORNER)
if {$level ni {kura_lane kura_tes hierarchy}} {
  error "$check_name: REPORT_LEVEL is $level, not kura_lane, kura_tes or hierarchy"
}
if {$mode ni {func shift}} {
  error "$check_name: REPORT_MODE is $mode, not func or shift"
}
if {$corner ni {SS FF}} {
  error "$check_name: SIGNOFF_CORNER is $corner, not SS or FF"
}
set ::SIGNOFF_MODE $mode
set report_file $::env(REPORT_FILE)
set start_time [clock seconds]
set failures {}
puts "$check_name: $level in $mode mode at $corner"

# Read the SEQ copies at every level
if {![info exists ::env(SEQ_LIBERTY_DIR)]} {
  error "$check_name: SEQ_LIBERTY_DIR is not set"
}
source $::env(REPO_DIR)/flow/scripts/seq_liberty.tcl

# Load the hierarchy as flat timing does
if {$level eq "hierarchy"} {
  source $::env(REPO_DIR)/flow/checks/flat_design.tcl
  set inputs [list $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(LANE_NETLIST) $::env(LANE_SPEF) $::env(TOP_SDC)]
}

# Load a level alone
# Time the top on the lane's view of this corner, as sign-off does.
if {$level ne "hierarchy"} {
  set corner_libs [seq_liberty_copies [dict get [list SS $::env(WC_NLDM_LIB_FILES) FF $::env(BC_NLDM_LIB_FILES)] $corner]]
  if {$level eq "kura_lane"} {
    set inputs [list $::env(LANE_NETLIST) $::env(LANE_SPEF) $::env(LANE_SDC)]
    lappend corner_libs $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
  } else {
    set inputs [list $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(TOP_SDC)]
    foreach macro {fakeregfile_64x64 fakeram7_64x256 fakeram_256x128} {
      lappend corner_libs $::env(PLATFORM_DIR)/lib/NLDM/$macro.lib
    }
    lappend corner_libs $::env(LANE_VIEWS_DIR)/kura_lane_$corner.lib
  }
  lassign $inputs netlist spef sdc
  foreach path [concat $inputs $corner_libs] {
    if {![file readable $path] || [file size $path] == 0} {
      error "$check_name: $path is missing or empty"
    }
  }
  foreach lib_file $corner_libs {
    read_liberty $lib_file
  }
  puts "$check_name: [llength $corner_libs] libraries read at $corner"

  # Link the netlist
  sta::redirect_string_begin
  read_verilog $netlist
  set linked [link_design $level]
  set link_log [sta::redirect_string_end]
  set link_problems 0
  foreach line [split $link_log "\n"] {
    if {([string match *Warning* $line] || [string match *Error* $line]) && ![regexp {module (TAPCELL|FILLER|DECAP)\S* not found} $line]} {
      puts "$check_name: $line"
      incr link_problems
    }
  }
  if {!$linked || $link_problems} {
    error "$check_name: linking $level raised $link_problems problems"
  }

  # Read parasitics
  sta::redirect_string_begin
  read_spef $spef
  set spef_log [sta::redirect_string_end]
  set spef_warnings [regexp -all -inline -line {^.*(Warning|Error).*$} $spef_log]
  foreach {line kind} $spef_warnings {
    puts "$check_name: $line"
  }
  if {[llength $spef_warnings]} {
    error "$check_name: reading $spef raised [expr {[llength $spef_warnings] / 2}] warnings"
  }

  # Reject loaded nets without parasitics
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation_log [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated} $annotation_log -> unannotated_count] ||
      ![regexp {Found (\d+) partially unannotated} $annotation_log -> partial_count]} {
    error "$check_name: no parasitic annotation summary in: $annotation_log"
  }
  if {$partial_count} {
    error "$check_name: $partial_count nets are partly annotated from $spef"
  }
  set loaded_unannotated 0
  foreach {line pin_name} [regexp -all -inline -line {^\s+(\S+)$} $annotation_log] {
    set pin [get_pins -quiet $pin_name]
    set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $pin_name]}]
    if {![llength $pin] && ![llength [get_ports -quiet $pin_name]]} {
      puts "$check_name: no pin $pin_name"
      incr loaded_unannotated
    } elseif {[llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      puts "$check_name: no parasitics on the loaded net of $pin_name"
      incr loaded_unannotated
    }
  }
  if {$loaded_unannotated} {
    error "$check_name: $loaded_unannotated loaded nets without parasitics"
  }
  puts "$check_name: parasitics read, $unannotated_count drivers without a load have none"
  # Read the SDC
  # Read it after the parasitics, as sign-off does, since the port budgets follow the registers'
  # mean clock arrival.
  unset -nocomplain ::env(WRITE_VIEWS)
  set ::clock_tree_built 1
  sta::redirect_string_begin
  set sdc_failed [catch {read_sdc $sdc} sdc_message]
  set sdc_log [sta::redirect_string_end]
  set sdc_warnings [regexp -all -inline -line {^.*(Warning|Error).*$} $sdc_log]
  foreach {line kind} $sdc_warnings {
    puts "$check_name: $line"
  }
  if {$sdc_failed || [llength $sdc_warnings]} {
    error "$check_name: the SDC raised [expr {[llength $sdc_warnings] / 2}] warnings[expr {$sdc_failed ? " and stopped: $sdc_message" : ""}]"
  }

  puts "$check_name: $level linked, constrained and annotated ([expr {[clock seconds] - $start_time}] s)"
}
sta::set_thread_count 1

# Read back applied derates
set sdc_copy $::env(RESULTS_DIR)/[file rootname [file tail $report_file]]_applied.sdc
write_sdc -no_timestamp -digits 4 $sdc_copy
set applied {}
set stream [open $sdc_copy]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^set_(timing_derate|clock_uncertainty)\M} $line]} {
    lappend applied $line
  }
}
close $stream
file delete $sdc_copy
if {![llength [lsearch -all -inline $applied set_timing_derate*]] || ![llength [lsearch -all -inline $applied set_clock_uncertainty*]]} {
  error "$check_name: the session holds no derate or no clock uncertainty"
}
foreach variable {ocv sram_margin aging capture_aging} {
  if {![info exists ::$variable]} {
    error "$check_name: the derate script left no $variable"
  }
}

# Count unclocked registers
set clock_pins [all_registers -clock_pins]
set unclocked {}
foreach pin $clock_pins {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    lappend unclocked [get_full_name $pin]
  }
}
set unclocked_line "registers with no clock arrival: [llength $unclocked] of [llength $clock_pins] clock pins"
if {[llength $unclocked]} {
  append unclocked_line " (for example [lindex [lsort $unclocked] 0]), so their paths are not timed in $mode mode"
  lappend failures "[llength $unclocked] registers with no clock arrival in $mode mode"
}
puts "$check_name: $unclocked_line"

# Collect lane pins
set lane_pins {}
foreach pin [get_pins -quiet u_lane*/*] {
  if {![string match */gclk [get_full_name $pin]]} {
    lappend lane_pins $pin
  }
}

# Collect registers by clock
set registers [dict create]
foreach clock [all_clocks] {
  set cells {}
  foreach cell [all_registers -cells -clock $clock] {
    if {![regexp {^u_lane[0-3]$} [get_full_name $cell]]} {
      lappend cells $cell
    }
  }
  dict set registers [get_name $clock] $cells
}

# Split ports into inputs and outputs
proc port_ends {pattern} {
  set inputs {}
  set outputs {}
  foreach port [get_ports -quiet $pattern] {
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  return [list $inputs $outputs]
}

# Pick registers by name
proc named_registers {patterns} {
  set cells {}
  foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend cells $cell
        break
      }
    }
  }
  return $cells
}

# Define interface groups
# Groups can share paths (a reset into a lane is also a lane hop).
set groups {}
set required [dict create]
proc add_group {name searches setup_modes hold_modes} {
  global groups required mode
  set kept {}
  foreach search $searches {
    set empty 0
    foreach {option objects} $search {
      if {![llength $objects]} {
        set empty 1
      }
    }
    if {!$empty} {
      lappend kept $search
    }
  }
  lappend groups $name $kept
  dict set required $name [dict create max [expr {$mode in $setup_modes}] min [expr {$mode in $hold_modes}]]
}

lassign [port_ends in_*] stream_inputs stream_outputs
set stream_modes [expr {$level eq "kura_lane" ? {} : {func shift}}]
add_group "input stream" [list [list -from $stream_inputs] [list -to $stream_outputs]] $stream_modes $stream_modes

lassign [port_ends out_*] stream_inputs stream_outputs
add_group "output stream" [list [list -from $stream_inputs] [list -to $stream_outputs]] $stream_modes $stream_modes

# Lane hops
if {$level eq "kura_lane"} {
  lassign [port_ends {spine_* result_*}] hop_inputs hop_outputs
  add_group "lane hops" [list [list -from $hop_inputs] [list -to $hop_outputs]] {func shift} {func shift}
} else {
  add_group "lane hops" [list [list -through $lane_pins]] {func shift} {func shift}
}

# Crossing bounds, setup only
if {$level ne "kura_lane"} {
  add_group "crossing bounds" [list \
    [list -from [dict get $registers sclk] -to [get_clocks gclk]] \
    [list -from [dict get $registers gclk] -to [get_clocks sclk]]] {func shift} {}
} else {
  add_group "crossing bounds" {} {} {}
}

# Resets
if {$level eq "kura_lane"} {
  set reset_ports [get_ports rst_n]
  set reset_registers [named_registers {lane_rst_n*}]
} else {
  set reset_ports [get_ports {gclk_rst_n sclk_rst_n}]
  set reset_registers [named_registers {u_reset_ctrl.* u_output_reset_sync.* u_lane?/lane_rst_n*}]
}
add_group "resets" [list [list -from $reset_ports] [list -from $reset_registers]] {func shift} {func shift}

lassign [port_ends {scan_in* scan_out*}] scan_inputs scan_outputs
add_group "scan" [list [list -from $scan_inputs] [list -to $scan_outputs]] {shift} {shift}

foreach clock [dict keys $registers] {
  set cells [dict get $registers $clock]
  add_group "internal $clock" [list [list -from $cells -to $cells]] {func shift} {func shift}
}

# Check one side
# Report each group's worst path at once, because a later search frees the earlier paths.
set path_options {-format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1}
sta::parse_report_path_options $check_name path_options full 0
set summary_lines {}
set path_lines {}
set worst_lines {}

proc check_side {side} {
  global groups required failures summary_lines path_lines worst_lines mode corner check_name start_time
  set check [dict get {max setup min hold} $side]
  lappend summary_lines "" "[string totitle $check] at $corner, $mode mode" ""
  lappend summary_lines [format "%-16s %-6s %10s %10s %8s" group clock worst_ps endpoints failing]
  lappend path_lines "" "Worst paths, $check at $corner, $mode mode"
  set side_worst ""
  set side_failing [dict create]
  foreach {name searches} $groups {
    set worst_slack ""
    set worst_text ""
    set rows [dict create]
    foreach search $searches {
      set ends [find_timing_paths {*}$search -path_delay $side -group_path_count 10000000 \
        -endpoint_path_count 1 -sort_by_slack]
      foreach end $ends {
        set slack [sta::time_sta_ui [$end slack]]
        set clock [get_property $end endpoint_clock]
        set clock_name [expr {$clock in {"" NULL} ? "none" : [get_name $clock]}]
        set key [list $clock_name [get_full_name [$end pin]]]
        if {![dict exists $rows $key] || $slack < [dict get $rows $key]} {
          dict set rows $key $slack
        }
        if {$worst_slack eq "" || $slack < $worst_slack} {
          set worst_slack $slack
          sta::redirect_string_begin
          sta::report_path_ends [list $end]
          set worst_text [sta::redirect_string_end]
        }
      }
    }

    # Summarize the group by capture clock
    if {![dict size $rows]} {
      lappend summary_lines [format "%-16s %-6s %s" $name - "no paths"]
      if {[dict get $required $name $side]} {
        lappend failures "$name has no $check path in $mode mode"
      }
      puts "$check_name: $check $name: no paths"
      continue
    }
    set by_clock [dict create]
    dict for {key slack} $rows {
      dict lappend by_clock [lindex $key 0] $slack
      if {$slack < 0} {
        dict set side_failing $key 1
      }
    }
    foreach clock [lsort [dict keys $by_clock]] {
      set slacks [dict get $by_clock $clock]
      set failing 0
      foreach slack $slacks {
        if {$slack < 0} {
          incr failing
        }
      }
      lappend summary_lines [format "%-16s %-6s %10.1f %10d %8d" $name $clock \
        [tcl::mathfunc::min {*}$slacks] [llength $slacks] $failing]
    }
    if {$side_worst eq "" || $worst_slack < $side_worst} {
      set side_worst $worst_slack
    }
    lappend path_lines "" "[string totitle $name], worst $check path ([format %.1f $worst_slack] ps)" $worst_text
    puts [format "%s: %s %s: %d endpoints, worst %.1f ps (%d s)" $check_name $check $name [dict size $rows] \
      $worst_slack [expr {[clock seconds] - $start_time}]]
  }
  if {$side_worst eq ""} {
    lappend failures "no $check path at all"
    return
  }

  # Report violations without failing, since sign-off and flat timing judge slack
  set line [format "worst %s slack at %s, %s mode: %.1f ps" $check $corner $mode $side_worst]
  if {[dict size $side_failing]} {
    set count [dict size $side_failing]
    append line [format " (VIOLATED at %d endpoint%s)" $count [expr {$count == 1 ? "" : "s"}]]
  }
  lappend worst_lines $line
}

# Setup and hold at SS, hold at FF
set sides [dict get {SS {max min} FF {min}} $corner]
foreach side $sides {
  check_side $side
}

# Write the report
set title [dict get {kura_lane "kura_lane alone" kura_tes "kura_tes alone, on the lane's views" hierarchy "kura_tes flat with its four lanes"} $level]
set lines [list "Aging timing report: $title, $mode mode, $corner corner" \
  "Generated by flow/scripts/timing_report.tcl (make handoff-reports) in OpenSTA [sta::version]." \
  "SEQ cells read from $::env(SEQ_LIBERTY_DIR), without the clock gates' GCLK arc condition." ""]
foreach path $inputs {
  lappend lines "input $path ([clock format [file mtime $path] -format {%Y-%m-%d %H:%M} -timezone :UTC] UTC)"
}
lappend lines "" "Derates and uncertainties as applied, read back from OpenSTA (write_sdc of this session):"
foreach line $applied {
  lappend lines "  $line"
}
lappend lines "" [format "Derate script values in this session: ocv %s, sram_margin %s, aging %s (late, all cells), capture_aging %s (late clock cells)" \
  $::ocv $::sram_margin $::aging $::capture_aging]
lappend lines "" $unclocked_line
lappend lines "Endpoints count once for each capture clock. Groups can share paths (a reset into a lane is also a lane hop)."
lappend lines {*}$worst_lines {*}$summary_lines {*}$path_lines
foreach failure $failures {
  lappend lines "failed: $failure"
}
set verdict [expr {[llength $failures] ? "FAIL" : "COMPLETE"}]
lappend lines "$level $mode $corner $verdict"
set output [expr {$verdict eq "COMPLETE" ? $report_file : "$report_file.failed"}]
file mkdir [file dirname $output]
set stream [open $output w]
puts $stream [join $lines "\n"]
close $stream
foreach line $worst_lines {
  puts "$check_name: $line"
}
foreach failure $failures {
  puts "$check_name: failed: $failure"
}
puts "$check_name: $verdict, report in $output ([expr {[clock seconds] - $start_time}] s)"
exit [expr {$verdict eq "COMPLETE" ? 0 : 1}]
