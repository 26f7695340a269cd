source flow/settings.tcl
source flow/settings_routing.tcl
set ::clock_tree_built 1
load_stage $build_dir/5_cts.odb
set block [ord::get_db_block]
set started [clock seconds]
proc elapsed {step} {
  puts [format "-- %s at %d s" $step [expr {[clock seconds] - $::started}]]
}

# M2 carries the pin access under the M1 rails, so it keeps the most margin
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $build_dir/reports/6_congestion.rpt -verbose
elapsed "global route"

# repair on global-route parasitics
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 25
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build_dir/reports/6_congestion_repair.rpt
elapsed "repair"

# The kit's technology LEF has no antenna rules, so there is nothing to repair. The check still runs.
check_antennas -report_file $build_dir/reports/6_antennas.rpt

estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
report_checks -path_delay max -group_path_count 10 -format end > $build_dir/reports/6_groute_paths.rpt
report_checks -path_delay min -group_path_count 10 -format end >> $build_dir/reports/6_groute_paths.rpt
save_stage $build_dir/6_groute.odb
write_guides $build_dir/6_groute.guide
