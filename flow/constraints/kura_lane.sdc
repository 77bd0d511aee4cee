# Kura-TES lane constraints

# Pick the mode
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
}

# gclk
if {$mode eq "shift"} {
  create_clock -name gclk -period 10000 [get_ports gclk]
} else {
  create_clock -name gclk -period 1111 [get_ports gclk]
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
# Views get no driver, since the top times the net into each pin.
set data_inputs [all_inputs -no_clocks]
if {![info exists ::env(WRITE_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival gclk]
set spine_inputs [get_ports {spine_in_*}]
set spine_outputs [get_ports {spine_out_*}]
set result_inputs [get_ports {result_in_*}]
set result_outputs [get_ports {result_out_*}]
set north_inputs [get_ports {rst_n lane_id* scan_en test_mode scan_in*}]
set north_outputs [get_ports {credit_* scan_out*}]

if {$mode eq "shift"} {
  # Tester strobes at 30% of the shift period on both sides
  set_input_delay {*}$outside -max 3000 $data_inputs
  set_input_delay {*}$outside -min 0 $data_inputs
  set_output_delay {*}$outside -max 3000 [all_outputs]
  set_output_delay {*}$outside -min 0 [all_outputs]
} else {
  # Spine and result hops
  # Each lane gets half of the hop. The early bound of -15 ps is the neighbour's clock-to-output
  # (27 ps at FF) less the port-register window (30 ps) and the lane pin spread (10 ps).
  # The result hop is split 455 to 655 ps, since result_in_valid fans out across the lane to all
  # 138 result bits while result_out leaves a register at the edge (run R3).
  set_input_delay {*}$outside -max 555 $spine_inputs
  set_input_delay {*}$outside -min -15 $spine_inputs
  set_output_delay {*}$outside -max 555 $spine_outputs
  set_output_delay {*}$outside -min 0 $spine_outputs
  set_input_delay {*}$outside -max 455 $result_inputs
  set_input_delay {*}$outside -min -15 $result_inputs
  set_output_delay {*}$outside -max 655 $result_outputs
  set_output_delay {*}$outside -min 0 $result_outputs

  # North edge: reset, straps, test and credit returns
  set_input_delay {*}$outside -max 555 $north_inputs
  set_input_delay {*}$outside -min 0 $north_inputs
  set_output_delay {*}$outside -max 555 $north_outputs
  set_output_delay {*}$outside -min 0 $north_outputs
}

# Derates for the corner
# Timing views leave the derates to the level that reads them.
if {![info exists ::env(WRITE_VIEWS)]} {
  source $constraints_dir/derate.tcl
}
