# Lane power grid

# Rails, straps and M6 supply pins
# M5 and M6 straps run over the banks too, since the banks block only M1 to M4.
define_pdn_grid -name lane -voltage_domains CORE -pins M6
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# Tie bank M4 pins to M5 straps
set bank_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend bank_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name banks -voltage_domains CORE -macro -cells [lsort -unique $bank_masters] \
  -halo {2.0 2.16 2.0 2.16}
add_pdn_connect -grid banks -layers {M4 M5}
