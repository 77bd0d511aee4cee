# Placement stage

# Open the power grid
set input_db 3_pdn.odb
source $::env(REPO_DIR)/flow/scripts/open_design.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Give every constant input its own tie cell
# Synthesis leaves one shared tie cell per constant, which repair would not split.
foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  lassign $tie tie_cell tie_port
  set tie_library [get_name [get_property [lindex [get_lib_cells $tie_cell] 0] library]]
  repair_tie_fanout -separation 0 $tie_library/$tie_cell/$tie_port
}

# Place for timing
# Pad cells to leave room for later hold and repair buffers.
global_placement -timing_driven -routability_driven \
  -density $::env(PLACE_DENSITY) \
  -pad_left 1 -pad_right 1

# Buffer ports and repair
# Release the test controls meanwhile, since both commands skip nets that case analysis holds.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -inputs -outputs
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
global_connect

# Legalize
detailed_placement
source $::env(REPO_DIR)/flow/scripts/mirror_cells.tcl
mirror_cells
check_placement -verbose

# Save
write_db $::env(RESULTS_DIR)/4_place.odb

# Report placed timing
estimate_parasitics -placement
source $::env(REPO_DIR)/flow/scripts/report_placed.tcl
