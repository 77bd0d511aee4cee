# Open a stage's input database

# Libraries of the slow corner
source $::env(PLATFORM_TCL)
foreach lib_file $::env(LIB_FILES) {
  read_liberty $lib_file
}

# Database, constraints and wire estimates
read_db $::env(RESULTS_DIR)/$input_db
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
