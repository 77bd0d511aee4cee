# Floorplan stage

# Open the synthesized netlist
set input_db 1_synth.odb
source $::env(REPO_DIR)/flow/scripts/open_design.tcl

# Swap in scan flops first
source $::env(REPO_DIR)/flow/scripts/scan_swap.tcl

# Outline, macros, pins, rows and taps
source $::env(REPO_DIR)/flow/$::env(DESIGN_NAME)/floorplan.tcl

# Save
write_db $::env(RESULTS_DIR)/2_floorplan.odb
