# Hold ECO on the routed wires

# Time the extracted wires at both corners
# Repair hold here rather than in a full ECO round, which moved the top's input paths by 136 ps
# (run R4). Only new and resized cells move, and only their nets are routed again (run R10).
set hold_margin $::env(HOLD_ECO_MARGIN)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
# The caller names the wires and the round (::hold_eco_spef, ::hold_eco_round)
read_spef -corner SS $::hold_eco_spef
read_spef -corner FF $::hold_eco_spef
# Read the SDC after the wires, as sign-off does, since the port budgets follow the registers'
# mean clock arrival (SO12).
read_sdc $::env(SDC_FILE)
report_corners 6_hold_before$::hold_eco_round

# Record the routed cells
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Open an incremental global route
source $::env(REPO_DIR)/flow/scripts/routing_layers.tcl
global_route -start_incremental

# Balance the clock trees first, if asked
# Read the SDC again afterwards, since the port budgets follow the registers' mean arrival.
set ::clock_balance_nets {}
if {[info exists ::env(CLOCK_BALANCE_WINDOW)]} {
  source $::env(REPO_DIR)/flow/scripts/clock_balance_eco.tcl
  read_sdc $::env(SDC_FILE)
  report_corners 6_balance$::hold_eco_round
}

# Split slow clock nets and upsize their drivers, if asked
# Split again after each upsizing pass, since a driver that reaches BUFx24 can still leave its
# far loads slow, as three lane nets did at 45 ps (trial C1).
source $::env(REPO_DIR)/flow/scripts/clock_slew_eco.tcl
set ::clock_split_nets [dict create]
if {[info exists ::env(CLOCK_PORT_BUFFER)] && [info exists ::env(CLOCK_UPSIZE_SLEW)]} {
  lappend ::clock_balance_nets {*}[buffer_clock_ports $::env(CLOCK_PORT_BUFFER) $::env(CLOCK_UPSIZE_SLEW)]
}
for {set pass 0} {$pass < 4} {incr pass} {
  set edited {}
  if {[info exists ::env(CLOCK_SPLIT_SLEW)]} {
    lappend edited {*}[split_slow_clock_nets $::env(CLOCK_SPLIT_SLEW)]
  }
  if {[info exists ::env(CLOCK_UPSIZE_SLEW)]} {
    lappend edited {*}[upsize_slow_clock_drivers $::env(CLOCK_UPSIZE_SLEW)]
  }
  if {[llength $edited] == 0} {
    break
  }
  lappend ::clock_balance_nets {*}$edited
}
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
# Repair slew, then hold (run R10)
repair_design -slew_margin 5 -cap_margin 5
# Upsize the drivers of slow signal nets, if asked, since repair_design sees no wires here
source $::env(REPO_DIR)/flow/scripts/signal_slew_eco.tcl
if {[info exists ::env(SIGNAL_UPSIZE_SLEW)]} {
  repair_signal_slew $::env(SIGNAL_UPSIZE_SLEW)
}
# Repair setup too, if asked, and slew again after hold
# A split clock net reaches some registers 20 to 30 ps earlier, and the hold cells ahead of them
# then cost setup. A hold cell placed for FF can leave its net at 116 ps at SS (run E34).
set repair_around_hold [info exists ::env(HOLD_ECO_SETUP_MARGIN)]
if {$repair_around_hold} {
  repair_timing -setup -setup_margin $::env(HOLD_ECO_SETUP_MARGIN)
}
# Widen the lanes' input hold margin, if asked
# A hold uncertainty on the lane clock pins covers the views' optimism at the lanes' inputs
# (run R16). It is removed again before the constraints are written.
set lane_clock_pins {}
if {[info exists ::env(LANE_PIN_HOLD_UNCERTAINTY)]} {
  foreach cell [get_cells * -filter "ref_name == kura_lane"] {
    lappend lane_clock_pins [get_pins -of_objects $cell -filter "lib_pin_name == gclk"]
  }
  set_clock_uncertainty -hold $::env(LANE_PIN_HOLD_UNCERTAINTY) $lane_clock_pins
  puts "hold_eco: hold uncertainty of $::env(LANE_PIN_HOLD_UNCERTAINTY) ps at [llength $lane_clock_pins] lane clock pins"
}
repair_hold -hold_margin $hold_margin -verbose
if {[llength $lane_clock_pins]} {
  unset_clock_uncertainty -hold $lane_clock_pins
}

# Drive the loads of wide new hold-cell nets through a buffer, if asked
# A new net has no wire estimate here, and one hold cell drove three flops over a 14.6 um box at
# 116 ps at SS after the route, where every other new hold net spanned under 8 um (run E34).
if {$repair_around_hold} {
  set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set buffered 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] || ![string match HB* [[$inst getMaster] getName]]} {
      continue
    }
    set load_iterms {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend load_iterms $iterm
      }
    }
    set xs [lmap iterm [concat $load_iterms [$inst findITerm Y]] {lindex [[$iterm getInst] getLocation] 0}]
    set ys [lmap iterm [concat $load_iterms [$inst findITerm Y]] {lindex [[$iterm getInst] getLocation] 1}]
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                     + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {$span <= 10.0} {
      continue
    }
    set xs [lrange $xs 0 end-1]
    set ys [lrange $ys 0 end-1]
    set buffer [odb::dbInst_create $block $buffer_master ${name}_drive]
    $buffer setLocation [expr {round([::tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([::tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $buffer setPlacementStatus PLACED
    set drive_net [odb::dbNet_create $block ${name}_drive_net]
    [$buffer findITerm A] connect [[$inst findITerm Y] getNet]
    [$buffer findITerm Y] connect $drive_net
    foreach iterm $load_iterms {
      $iterm disconnect
      $iterm connect $drive_net
    }
    incr buffered
  }
  puts "hold_eco: $buffered hold-cell nets over 10 um given a BUFx4 beside their loads"
  repair_design -slew_margin 5 -cap_margin 5
}
# Hold cells add loads to the nets that they split: upsize again, if asked
if {[info exists ::env(SIGNAL_UPSIZE_SLEW)]} {
  repair_signal_slew $::env(SIGNAL_UPSIZE_SLEW)
}
set_case_analysis 0 [get_ports scan_en]

# Legalize new and resized cells
set new_insts {}
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend unchanged $inst
    }
  } else {
    lappend new_insts $inst
  }
}
# Keep each new or resized cell some sites off its neighbours while it is legalized, if asked
# In run R49 the top's first round left the scan input of an output-buffer queue flop with no
# access point, a pin it had reached in every earlier route, and the route stopped on DRT-1231.
# Only new and resized cells had moved, so one placed against the flop is the likely cause.
set padding [expr {[info exists ::env(HOLD_ECO_PADDING)] ? $::env(HOLD_ECO_PADDING) : 0}]
if {$padding > 0} {
  foreach inst $new_insts {
    dpl::set_padding_inst $inst $padding $padding
  }
}
detailed_placement
if {$padding > 0} {
  foreach inst $new_insts {
    dpl::set_padding_inst $inst 0 0
  }
}
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "hold_eco: [llength $new_insts] new or resized cells for a hold margin of $hold_margin ps"

# Route their nets again
set touched [dict create]
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net $::clock_balance_nets {
  dict set touched [$net getName] $net
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "hold_eco: [dict size $touched] nets routed again"
global_route -end_incremental
# Route in every later round, since its extraction dropped the router's patches
if {[dict size $touched] > 0 || $::hold_eco_round ne ""} {
  detailed_route \
    -output_drc $::env(REPORTS_DIR)/6_hold_drc$::hold_eco_round.rpt \
    -droute_end_iter 64 \
    -verbose 1
}
