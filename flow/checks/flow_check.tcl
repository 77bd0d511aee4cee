# Constraint and placement check

source $::env(PLATFORM_TCL)
foreach lib_file $::env(LIB_FILES) {
  read_liberty $lib_file
}
read_db $::env(RESULTS_DIR)/4_place.odb
set block [ord::get_db_block]
set failures 0

# Read the constraints and keep every warning they raise
# A warning here is a name that matches nothing or a command that did not apply.
utl::redirectStringBegin
read_sdc $::env(SDC_FILE)
set sdc_log [utl::redirectStringEnd]
set sdc_warnings [regexp -all -inline -line {^\[(WARNING|ERROR) [A-Z]+-[0-9]+\].*$} $sdc_log]
set sdc_count [expr {[llength $sdc_warnings] / 2}]
foreach {line kind} $sdc_warnings {
  puts "flow_check: $line"
}
puts "flow_check: sdc warnings $sdc_count"
if {$sdc_count} {
  incr failures
}

# Constrained and clocked, no loop
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
# Scan outputs have no path until the chains are stitched, so they are left out here.
utl::redirectStringBegin
check_setup -verbose
set setup_log [utl::redirectStringEnd]
set setup_problems 0
foreach line [split $setup_log "\n"] {
  if {[regexp {^  (\S+)} $line -> object] && ![string match scan_out* $object]} {
    puts "flow_check: check_setup: $object"
    incr setup_problems
  }
}
puts "flow_check: check_setup problems $setup_problems"
if {$setup_problems} {
  incr failures
}

# Legal placement
if {[catch {check_placement -verbose} message]} {
  puts "flow_check: check_placement failed: $message"
  incr failures
} else {
  puts "flow_check: check_placement clean"
}

# Macro placement
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "flow_check: macro $name lies outside the core"
    incr failures
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "flow_check: macro $name is not fixed ([$inst getPlacementStatus])"
    incr failures
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    puts "flow_check: macro $name is off the manufacturing grid"
    incr failures
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "flow_check: macro $name overlaps [$other getName]"
      incr failures
    }
  }
  lappend macros $inst
}
puts "flow_check: [llength $macros] macros checked"

# Supply pins and grid
set unpowered 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unpowered
    }
  }
}
puts "flow_check: supply pins off their net $unpowered"
if {$unpowered} {
  incr failures
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "flow_check: check_power_grid $net failed: $message"
    incr failures
  }
}

# Verdict
if {$failures} {
  puts "flow_check: FAIL with $failures failures"
  exit 1
}
puts "flow_check: PASS"
