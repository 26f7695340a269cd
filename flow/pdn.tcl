source flow/settings.tcl
load_stage $build_dir/2_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Placement and the tree see M7 free, and the M7 straps with the supply pins on them are added
# after the tree (flow/global_route.tcl). Built here, they gave another placement, whose core tree
# missed its insertion and skew targets (run route-22).
set supply_pin_layer M6
source flow/power_grid.tcl

pdngen

check_power_grid -net VDD
check_power_grid -net VSS
save_stage $build_dir/3_pdn.odb
