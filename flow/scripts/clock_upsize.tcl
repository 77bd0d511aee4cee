# Clock driver upsizing

# Upsize the drivers of slow clock pins
# Leaf buffers are sized for register loads, so a bank pin or a long wire brings their sinks to
# the slew limit (run SO1).
proc upsize_clock_drivers {limit_ps} {
  set ladder {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
  set upsized 0
  set drivers [dict create]
  foreach pin [concat [all_registers -clock_pins] [get_pins -quiet -hierarchical */clk]] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit_ps} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  foreach name [dict keys $drivers] {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set master_name [[$inst getMaster] getName]
    set step [lsearch $ladder $master_name]
    if {$step < 0 || $step == [llength $ladder] - 1} {
      continue
    }
    replace_cell $name [lindex [get_lib_cells */[lindex $ladder [expr {$step + 1}]]] 0]
    incr upsized
  }
  puts "clock_upsize: $upsized drivers upsized for sinks over $limit_ps ps"
  return $upsized
}

# Buffer the far loads of each clock port
# A strong buffer halfway shortens the wire from the pin, which broke the slew limit in run R3.
proc buffer_far_port_loads {distance_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inserted 0
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        continue
      }
      set net [$bterm getNet]
      set pin_box [$bterm getBBox]
      set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
      set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        lassign [$iterm getAvgXY] found x y
        set x [expr {double($x) / $dbu}]
        set y [expr {double($y) / $dbu}]
        if {abs($x - $pin_x) + abs($y - $pin_y) <= $distance_um} {
          continue
        }
        set index 0
        while {[$block findInst "[$net getName]_far_$index"] ne "NULL"} {
          incr index
        }
        set name "[$net getName]_far_$index"
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] $name]
        $buffer setLocation [expr {round(($x + $pin_x) / 2 * $dbu)}] [expr {round(($y + $pin_y) / 2 * $dbu)}]
        $buffer setPlacementStatus PLACED
        set far_net [odb::dbNet_create $block ${name}_net]
        $far_net setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $far_net
        $iterm disconnect
        $iterm connect $far_net
        incr inserted
      }
    }
  }
  puts "clock_upsize: $inserted far clock port loads buffered"
  return $inserted
}

# Give each SRAM clock pin a buffer of its own
# The buffer beside the leaf's driver keeps the bank's wire off the register leaf (run R3). With
# from_parent set it hangs one level up, so the bank sits at its registers' depth (run R11).
proc split_macro_clock_pins {{from_parent 0}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
  set split 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match fake* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![string match *clk [[$iterm getMTerm] getName]] || $net eq "NULL" || [llength [$net getITerms]] <= 2} {
        continue
      }
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq ""} {
        continue
      }
      set name "[regsub -all {[^A-Za-z0-9_]} [$inst getName] _]_[[$iterm getMTerm] getName]_buffer"
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation {*}[$driver getLocation]
      $buffer setPlacementStatus PLACED
      set macro_net [odb::dbNet_create $block ${name}_net]
      $macro_net setSigType CLOCK
      set feed $net
      if {$from_parent && [string match BUF* [[$driver getMaster] getName]]} {
        set parent [[$driver findITerm A] getNet]
        if {$parent ne "NULL"} {
          set feed $parent
        }
      }
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $macro_net
      $iterm disconnect
      $iterm connect $macro_net
      puts "clock_upsize: [$inst getName]/[[$iterm getMTerm] getName] gets $name on [$feed getName]"
      incr split
    }
  }
  puts "clock_upsize: $split macro clock pins given a buffer of their own"
  return $split
}
