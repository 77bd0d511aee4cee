# Clock driver upsizing

# Upsize the drivers of slow clock pins
# The tree builder sizes its leaf buffers for register loads, so a leaf that also took a bank's
# clock pin, or a long wire, leaves its sinks near the 50 ps limit at SS and over it at TT (run SO1).
# Each pass moves every such driver one step up its ladder, through the resizer so that its
# parasitics stay consistent.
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
