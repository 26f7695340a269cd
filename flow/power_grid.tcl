# rails and straps, with the block's supply pins on the top strap layer
define_pdn_grid -name core -voltage_domains Core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
if {$supply_pin_layer eq "M7"} {
  add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
if {$supply_pin_layer eq "M7"} {
  # V6 cuts need 45 nm between them, which the default array under a 0.288 um crossing does not keep
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
}

# macros: M5 straps across their M4 supply pins
define_pdn_grid -name macros -voltage_domains Core -macro -cells $macro_masters \
  -orient {R0 R180 MX MY} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
