# SRAM clock gates

# List each clock gate that drives SRAM clock pins, with those pins
proc macro_gates {block} {
  set gates [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![string match *clk [[$iterm getMTerm] getName]] || $net eq "NULL"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        dict lappend gates [[$driver getInst] getName] $iterm
      }
    }
  }
  return $gates
}

# Put each gate beside its SRAM pins and drive the pins through buffers
# An ICGx1 meets the 50 ps clock slew limit only up to about 3 fF, and an SRAM clock pin is 25 fF.
# The gate drives a BUFx16f beside it, which drives one pin, or a BUFx12f beside each of several
# pins. The gate and its buffers are fixed once legal, since the legalizer moved a gate 53 um off
# in run R6.
proc buffer_macro_gates {block gates} {
  set gate_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
  set pin_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set placed {}
  dict for {gate_name pins} $gates {
    set gate [$block findInst $gate_name]
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
      lassign [$pin getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set centre_x [expr {$sum_x / [llength $pins]}]
    set centre_y [expr {$sum_y / [llength $pins]}]
    $gate setLocation $centre_x $centre_y
    $gate setPlacementStatus PLACED

    # Add the gate's buffer
    set name [regsub -all {[^A-Za-z0-9_]} $gate_name _]_macro_buffer
    set buffer [odb::dbInst_create $block $gate_master $name]
    $buffer setLocation $centre_x $centre_y
    $buffer setPlacementStatus PLACED
    set buffer_net [odb::dbNet_create $block ${name}_net]
    $buffer_net setSigType CLOCK
    [$buffer findITerm A] connect [[$gate findITerm GCLK] getNet]
    [$buffer findITerm Y] connect $buffer_net
    lappend placed $gate $buffer

    # Connect the pins
    foreach pin $pins {
      $pin disconnect
      if {[llength $pins] == 1} {
        $pin connect $buffer_net
        continue
      }
      set pin_name [regsub -all {[^A-Za-z0-9_]} "[[$pin getInst] getName]_[[$pin getMTerm] getName]" _]_buffer
      set pin_buffer [odb::dbInst_create $block $pin_master $pin_name]
      lassign [$pin getAvgXY] found x y
      $pin_buffer setLocation $x $y
      $pin_buffer setPlacementStatus PLACED
      set pin_net [odb::dbNet_create $block ${pin_name}_net]
      $pin_net setSigType CLOCK
      [$pin_buffer findITerm A] connect $buffer_net
      [$pin_buffer findITerm Y] connect $pin_net
      $pin connect $pin_net
      lappend placed $pin_buffer
    }
    puts "macro_gates: $gate_name drives [llength $pins] SRAM clock pins through $name"
  }

  # Legalize and fix
  detailed_placement
  foreach inst $placed {
    $inst setPlacementStatus FIRM
  }
  return $placed
}

# Hang each gate on the tree level that brings its SRAM pins nearest its registers
# A gate and its buffers take 60 to 100 ps, where a leaf buffer takes about 30 (run R26), so a
# gate hangs one or more levels above the leaf nearest to it. The target is 10 ps ahead of the
# mean register arrival of the gate's clock, since an early SRAM clock costs only setup into the
# SRAM, which has hundreds of ps to spare.
proc pin_arrival {pin_name clock} {
  set pin [get_pins $pin_name]
  return [expr {[dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] $clock SS] * 1e12}]
}
proc net_arrival {net clock} {
  set driver [$net getFirstOutput]
  return [pin_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]" $clock]
}
proc hang_macro_gates {block gates gate_roots} {
  # Start one level above the nearest leaf
  dict for {gate_name root_net} $gate_roots {
    set iterm [[$block findInst $gate_name] findITerm CLK]
    set feed [nearest_leaf $root_net $iterm]
    set leaf_driver [$feed getFirstOutput]
    if {$leaf_driver ne "NULL" && [string match BUF* [[[$leaf_driver getInst] getMaster] getName]]} {
      set feed [[[$leaf_driver getInst] findITerm A] getNet]
    }
    $iterm connect $feed
  }

  # Measure the registers' mean by clock
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set targets [dict create]
  dict for {clock pins} [::clock_arrival::latencies] {
    set times {}
    dict for {pin corners} $pins {
      if {[string match */CLK [get_full_name $pin]]} {
        lappend times [expr {[dict get $corners SS] * 1e12}]
      }
    }
    dict set targets $clock [expr {[tcl::mathop::+ {*}$times] / [llength $times] - 10.0}]
  }

  # Move each gate to its best level
  dict for {gate_name root_net} $gate_roots {
    set clock [[lindex [$root_net getBTerms] 0] getName]
    set iterm [[$block findInst $gate_name] findITerm CLK]
    set pin_times [lmap pin [dict get $gates $gate_name] {
      pin_arrival "[[$pin getInst] getName]/[[$pin getMTerm] getName]" $clock
    }]
    set macro_time [expr {[tcl::mathop::+ {*}$pin_times] / [llength $pin_times]}]
    set gate_delay [expr {$macro_time - [net_arrival [$iterm getNet] $clock]}]
    set target [dict get $targets $clock]
    set best [$iterm getNet]
    set best_error 1e9
    set net [nearest_leaf $root_net $iterm]
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set error [expr {abs([net_arrival $net $clock] + $gate_delay - $target)}]
      if {$error < $best_error} {
        set best $net
        set best_error $error
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$best ne [$iterm getNet]} {
      $iterm disconnect
      $iterm connect $best
    }
    puts [format "macro_gates: %s on %s, SRAM pins at %.1f ps with the gate %.1f ps, estimated %.1f ps against %.1f ps" \
      $gate_name [$best getName] $macro_time $gate_delay [expr {[net_arrival $best $clock] + $gate_delay}] $target]
  }
}
