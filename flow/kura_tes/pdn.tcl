# Top power grid

# Rails and straps over the top's rows
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 to M9 over the whole die
# The M6-M7 and M8-M9 via arrays take wider cut pitches to meet the via spacing rules. The
# pitches are half those that left the drop at 1.1% at the lanes' centres (run R5, SO3).
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 5.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 5.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grids for the lanes and SRAMs
set block [ord::get_db_block]
set lane_masters {}
set sram_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[string match fake* [$master getName]]} {
    lappend sram_masters [$master getName]
  } else {
    lappend lane_masters [$master getName]
  }
}
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells [lsort -unique $lane_masters] \
  -halo {2.0 2.16 2.0 2.16}
add_pdn_stripe -grid lanes -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 2.0
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid lanes -layers {M7 M8}
define_pdn_grid -name srams -voltage_domains CORE -macro -cells [lsort -unique $sram_masters] \
  -halo {2.0 2.16 2.0 2.16}
# Give each SRAM rail several vias
# One M5 strap of the top grid fed a whole register file, 3.0% of drop at sign-off (run R5).
add_pdn_stripe -grid srams -layer M5 -width 0.216 -spacing 0.3 -pitch 1.08 -offset 0.3
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
