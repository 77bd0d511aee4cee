# Timing derates by corner

# Pick the corner
set corner SS
if {[info exists ::env(SIGNOFF_CORNER)]} {
  set corner $::env(SIGNOFF_CORNER)
}
if {[info exists ::SIGNOFF_CORNER]} {
  set corner $::SIGNOFF_CORNER
}

# Factors
# OpenSTA lets an instance or library cell derate replace the global one, so every figure
# below is the full product of on-chip variation, view margin and aging.
set ocv 0.05
set sram_margin 0.10
set aging [dict get {SS 1.07 TT 1.0 FF 1.0} $corner]
set capture_aging [dict get {SS 1.0 TT 1.0 FF 1.04} $corner]

# Nets
set_timing_derate -early -net_delay [expr {1.0 - $ocv}]
set_timing_derate -late -net_delay [expr {1.0 + $ocv}]

# Cells
# At FF the late clock derate applies to the capturing clock path of every hold check.
set_timing_derate -early -cell_delay [expr {1.0 - $ocv}]
set_timing_derate -late -cell_delay -data [expr {(1.0 + $ocv) * $aging}]
set_timing_derate -late -cell_delay -clock [expr {(1.0 + $ocv) * $aging * $capture_aging}]

# SRAM macros with a typical view only
set sram_cells [get_lib_cells -quiet {*/fakeram* */fakeregfile*}]
if {[llength $sram_cells]} {
  set_timing_derate -early -cell_delay [expr {(1.0 - $ocv) * (1.0 - $sram_margin)}] $sram_cells
  set_timing_derate -late -cell_delay [expr {(1.0 + $ocv) * (1.0 + $sram_margin) * $aging}] $sram_cells
}
