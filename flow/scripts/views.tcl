# Timing views and abstract of a routed level

# Libraries of one corner
# Each corner gets a session of its own, or the fast view takes the slow clock-to-output.
source $::env(PLATFORM_TCL)
set corner $::env(SIGNOFF_CORNER)
set corner_libs [dict get [list SS $::env(WC_NLDM_LIB_FILES) TT $::env(TC_NLDM_LIB_FILES) FF $::env(BC_NLDM_LIB_FILES)] $corner]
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

# Level with its own constraints
# WRITE_VIEWS leaves out the input drivers, which would add the clock port's driving cell to every
# arc, and the derates, which the top applies to the view. A routed level brings its built tree
# and extracted wires; a placed one gives early views, with ideal clocks and estimated wires.
read_db $::env(VIEWS_DB)
if {$::env(VIEWS_SPEF) ne ""} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  read_spef $::env(VIEWS_SPEF)
} else {
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# Write the Liberty view of this corner, and the abstract once
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $views_dir/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$::env(DESIGN_NAME).lef
}
puts "views: $::env(DESIGN_NAME)_$corner.lib written"
