# Timing view and abstract of the placed lane

# Libraries of one corner
# Each corner gets a session of its own, or the fast view takes the slow clock-to-output.
source $::env(PLATFORM_TCL)
set corner $::env(SIGNOFF_CORNER)
set corner_libs [dict get [list SS $::env(WC_NLDM_LIB_FILES) TT $::env(TC_NLDM_LIB_FILES) FF $::env(BC_NLDM_LIB_FILES)] $corner]
foreach lib_file [concat $corner_libs $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib_file
}

# Placed lane with its own constraints
# WRITE_VIEWS leaves out the input drivers and the derates, which the top applies to the view.
read_db $::env(RESULTS_DIR)/4_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Write the Liberty view of this corner, and the abstract once
file mkdir $::env(RESULTS_DIR)/views
write_timing_model -library_name kura_lane_$corner $::env(RESULTS_DIR)/views/kura_lane_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/views/kura_lane.lef
}
puts "views: kura_lane_$corner.lib written"
