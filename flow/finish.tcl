source flow/settings.tcl
source flow/settings_routing.tcl
set ::clock_tree_built 1
load_stage $build_dir/7_4_trim.odb
file mkdir $build_dir/final

save_stage $build_dir/final/uasp.odb
write_def $gds_def
write_verilog $build_dir/final/uasp.v
write_verilog -include_pwr_gnd -remove_cells $physical_cells $build_dir/final/uasp_power.v
write_sdc -no_timestamp $build_dir/final/uasp.sdc
