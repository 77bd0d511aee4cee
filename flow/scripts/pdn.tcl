# Power grid stage

# Open the floorplan
set input_db 2_floorplan.odb
source $::env(REPO_DIR)/flow/scripts/open_design.tcl

# Connect cell and macro supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Grid of the design
source $::env(REPO_DIR)/flow/$::env(DESIGN_NAME)/pdn.tcl
pdngen

# Check supply connections
check_power_grid -net VDD
check_power_grid -net VSS

# Save
write_db $::env(RESULTS_DIR)/3_pdn.odb
