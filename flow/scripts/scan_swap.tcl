# Swap flops for their scan twins

# Find scan enable and library
set scan_enable [$block findNet scan_en]
set db [ord::get_db]
set swapped 0

# Replace each DFFHQN by its SDFH twin
# Tie each scan input to its own flop's output until stitching, which keeps the net short and
# needs no tie cell.
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavour]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set clock_net [[$inst findITerm CLK] getNet]
  set data_net [[$inst findITerm D] getNet]
  set output_net [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  [$scan_inst findITerm CLK] connect $clock_net
  [$scan_inst findITerm D] connect $data_net
  [$scan_inst findITerm SE] connect $scan_enable
  if {$output_net ne "NULL"} {
    [$scan_inst findITerm QN] connect $output_net
    [$scan_inst findITerm SI] connect $output_net
  }
  incr swapped
}

# Report what is left
set plain 0
foreach inst [$block getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]]} {
    incr plain
  }
}
puts "scan_swap: $swapped flops swapped to SDFH, $plain DFFHQN left"
