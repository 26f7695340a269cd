source flow/settings.tcl
load_stage $build_dir/2_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# rails and straps
define_pdn_grid -name core -voltage_domains Core
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macros: M5 straps across their M4 supply pins, and the block's supply pins as M7 straps over them.
# The M7 straps stay over the macros, so that the channels, the spine and the bands keep every M7
# track for the clock tree and the channels' vertical traffic (run supply-1).
define_pdn_grid -name macros -voltage_domains Core -macro -cells $macro_masters \
  -orient {R0 R180 MX MY} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_stripe -grid macros -layer M7 -width $supply_strap_width -spacing $supply_strap_spacing \
  -pitch $supply_strap_pitch -offset $supply_strap_offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
# pdngen's default V6 array under a crossing keeps 34 nm between cuts, and the deck asks for 45
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

# A macro grid takes no -pins, so the M7 straps are made the block's supply pins here.
set block [ord::get_db_block]
set tech_layer [[ord::get_db_tech] findLayer M7]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
  }
  set pins 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $tech_layer} {
        continue
      }
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $tech_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $bpin setPlacementStatus FIRM
      incr pins
    }
  }
  if {$pins == 0} {
    error "no M7 strap on $name for the supply pins"
  }
  puts "$name: $pins supply pins on M7"
}

check_power_grid -net VDD
check_power_grid -net VSS
save_stage $build_dir/3_pdn.odb
