# Clock uncertainty and design rules

# Pick the mode
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
}

# gclk
set_clock_uncertainty -setup 33 [get_clocks gclk]
set_clock_uncertainty -hold 8 [get_clocks gclk]

# sclk, at the top only
# In scan shift both clocks run at 100 MHz and take the gclk figure.
if {[llength [get_clocks -quiet sclk]]} {
  if {$mode eq "shift"} {
    set_clock_uncertainty -setup 33 [get_clocks sclk]
  } else {
    set_clock_uncertainty -setup 27 [get_clocks sclk]
  }
  set_clock_uncertainty -hold 8 [get_clocks sclk]
}

# Design rules
set_max_transition 90 [current_design]
set_max_transition -clock_path 50 [all_clocks]
set_max_fanout 24 [current_design]
