# Clock tree procedures of the top

# Find registers below a root
# Only buffers and inverters are followed.
proc tree_registers {net} {
  set registers {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master_name]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      } elseif {[string match SDFH* $master_name]} {
        lappend registers [$iterm getName]
      }
    }
  }
  return $registers
}

# Delay one clock input pin
proc delay_pin {block input master name} {
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation {*}[[$input getInst] getLocation]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$input getNet]
  $input disconnect
  $input connect $net
  [$buffer findITerm Y] connect $net
}
