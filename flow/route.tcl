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

# Fill comes in all three threshold voltages, because a gap takes the implant of the cells beside it.
set fill_masters {}
foreach vt {R L SL} {
  foreach cell $fill_cells {
    lappend fill_masters [regsub {_R$} $cell "_$vt"]
  }
}
filler_placement $fill_masters
global_connect
check_placement -verbose

save_stage $build_dir/7_route.odb
