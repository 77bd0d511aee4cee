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
