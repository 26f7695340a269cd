source flow/settings.tcl
source flow/settings_routing.tcl
set ::clock_tree_built 1
load_stage $build_dir/6_groute.odb
set block [ord::get_db_block]
set started [clock seconds]

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $build_dir/reports/7_route_drc.rpt -drc_report_iter_step 8 -verbose 1
puts [format "-- detailed route at %d s" [expr {[clock seconds] - $started}]]
save_stage $build_dir/7_1_droute.odb
check_antennas -report_file $build_dir/reports/7_antennas.rpt
