# Kura-TES top constraints

# Pick the mode
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
}

# gclk and sclk
if {$mode eq "shift"} {
  create_clock -name gclk -period 10000 [get_ports gclk]
  create_clock -name sclk -period 10000 [get_ports sclk]
} else {
  create_clock -name gclk -period 1111 [get_ports gclk]
  create_clock -name sclk -period 909 [get_ports sclk]
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls, static in each mode
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
} else {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# Uncertainty and design rules
# The SDC is read from the repository root, or from the flow with REPO_DIR set.
set constraints_dir flow/constraints
if {[info exists ::env(REPO_DIR)]} {
  set constraints_dir $::env(REPO_DIR)/flow/constraints
}
source $constraints_dir/limits.tcl

# Drivers and loads
# Views get no driver, since the level that reads them times the nets.
if {![info exists ::env(WRITE_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port groups
set reset_pins [get_ports {gclk_rst_n sclk_rst_n}]
set input_stream [get_ports {in_valid in_data*}]
set output_stream [get_ports {out_valid out_data*}]

# Scan bits 0 to 65 are gclk chains and bit 66 the sclk chain.
set sclk_scan_in [get_ports {scan_in[66]}]
set sclk_scan_out [get_ports {scan_out[66]}]
set gclk_scan_in {}
set gclk_scan_out {}
for {set bit 0} {$bit < 66} {incr bit} {
  lappend gclk_scan_in [get_ports "scan_in\[$bit\]"]
  lappend gclk_scan_out [get_ports "scan_out\[$bit\]"]
}

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set gclk_outside [at_mean_arrival gclk]
set sclk_outside [at_mean_arrival sclk]

# Flow margin on the gclk inputs' late budgets
# Flat timing takes the mean gclk arrival over the lanes' registers too, which the top's own
# sessions don't see through the lane views: its reference was 19.0 ps later at SS than the top's
# in run R36, and an out_ready path met sign-off by 18.2 ps and missed flat timing by 0.8 ps. The
# top's layout stages set FLOW_GCLK_INPUT_MARGIN. Sign-off, the hand-off and the project's checks
# set none and read the stated budgets.
set gclk_input_max 455
if {[info exists ::env(FLOW_GCLK_INPUT_MARGIN)]} {
  set gclk_input_max [expr {455 + $::env(FLOW_GCLK_INPUT_MARGIN)}]
}

if {$mode eq "shift"} {
  # Tester strobes at 30% of the shift period on both sides
  set sclk_inputs [get_ports {in_valid in_data* scan_in[66]}]
  set gclk_inputs [concat [get_ports {out_ready scan_en test_mode gclk_rst_n sclk_rst_n}] $gclk_scan_in]
  set_input_delay {*}$sclk_outside -max 3000 $sclk_inputs
  set_input_delay {*}$sclk_outside -min 0 $sclk_inputs
  set_input_delay {*}$gclk_outside -max 3000 $gclk_inputs
  set_input_delay {*}$gclk_outside -min 0 $gclk_inputs
  set_output_delay {*}$sclk_outside -max 3000 [get_ports {in_ready scan_out[66]}]
  set_output_delay {*}$sclk_outside -min 0 [get_ports {in_ready scan_out[66]}]
  set_output_delay {*}$gclk_outside -max 3000 [concat $output_stream $gclk_scan_out]
  set_output_delay {*}$gclk_outside -min 0 [concat $output_stream $gclk_scan_out]
} else {
  # Input stream from the far crossbar on sclk
  # in_ready takes the stricter of the two stated budgets, 455 ps.
  set_input_delay {*}$sclk_outside -max 455 $input_stream
  set_input_delay {*}$sclk_outside -min 0 $input_stream
  set_output_delay {*}$sclk_outside -max 455 [get_ports in_ready]
  set_output_delay {*}$sclk_outside -min 0 [get_ports in_ready]

  # Output stream to the adjacent setup unit on gclk
  set_output_delay {*}$gclk_outside -max 444 $output_stream
  set_output_delay {*}$gclk_outside -min 0 $output_stream
  set_input_delay {*}$gclk_outside -max $gclk_input_max [get_ports out_ready]
  set_input_delay {*}$gclk_outside -min 0 [get_ports out_ready]

  # Test ports, each on its chain's clock
  set_input_delay {*}$gclk_outside -max $gclk_input_max [concat [get_ports {scan_en test_mode}] $gclk_scan_in]
  set_input_delay {*}$gclk_outside -min 0 [concat [get_ports {scan_en test_mode}] $gclk_scan_in]
  set_input_delay {*}$sclk_outside -max 455 $sclk_scan_in
  set_input_delay {*}$sclk_outside -min 0 $sclk_scan_in
  set_output_delay {*}$gclk_outside -max 444 $gclk_scan_out
  set_output_delay {*}$gclk_outside -min 0 $gclk_scan_out
  set_output_delay {*}$sclk_outside -max 444 $sclk_scan_out
  set_output_delay {*}$sclk_outside -min 0 $sclk_scan_out
}

# Crossings between gclk and sclk
# Every crossing ends on a two-flop synchronizer (FIFO Gray pointers, reset handshake). One sclk
# period keeps a pointer's bits within one write cycle, and the clocks are asynchronous, so there
# is no hold relation.
# Only paths from the other clock's registers are bounded, since a first stage's own reset keeps
# its ordinary checks and the reset pins have bounds of their own (run R5).
proc crossing_ends {clock} {
  set ends {}
  foreach pin [all_registers -clock [get_clocks $clock] -data_pins] {
    if {[string match *meta* [get_full_name $pin]]} {
      lappend ends $pin
    }
  }
  return $ends
}
set gclk_crossing_ends [crossing_ends gclk]
set sclk_crossing_ends [crossing_ends sclk]

# Bound sclk to gclk crossings by one sclk period, with no hold relation
set_max_delay 909 -ignore_clock_latency -from [all_registers -clock sclk] -to $gclk_crossing_ends
set_false_path -hold -from [get_clocks sclk] -to $gclk_crossing_ends

# Bound gclk to sclk crossings by one sclk period, with no hold relation
set_max_delay 909 -ignore_clock_latency -from [all_registers -clock gclk] -to $sclk_crossing_ends
set_false_path -hold -from [get_clocks gclk] -to $sclk_crossing_ends

# Reset pins
# Both pins are asynchronous and feed only synchronizers in func mode, so the crossing bound
# replaces their setup check and there is no hold relation to either clock.
# The bound keeps clock latency, since the input delay counts from the mean arrival (run R2), and
# it names the synchronizers as ends, since bypass gates held by case analysis have no clock.
# In shift mode the pins bypass the synchronizers and are bounded by the shift period.
if {$mode ne "shift"} {
  set_input_delay {*}$gclk_outside -max $gclk_input_max $reset_pins
  set_input_delay {*}$gclk_outside -min 0 $reset_pins
  set_max_delay 909 -from $reset_pins -to [concat $gclk_crossing_ends $sclk_crossing_ends]
} else {
  set_max_delay 10000 -from $reset_pins
}
set_false_path -hold -from $reset_pins

# Derates for the corner
# Timing views leave the derates to the level that reads them.
if {![info exists ::env(WRITE_VIEWS)]} {
  source $constraints_dir/derate.tcl
}
