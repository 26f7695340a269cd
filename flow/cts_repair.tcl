source flow/settings.tcl
set ::clock_tree_built 1
load_stage $build_dir/5_1_cts_tree.odb
set block [ord::get_db_block]
set started [clock seconds]
proc elapsed {step} {
  puts [format "-- %s at %d s" $step [expr {[clock seconds] - $::started}]]
}
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# repair with propagated clocks: setup at the slow corner, hold at both
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 20
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 25
elapsed "repair"
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
report_design_area
report_clock_latency -clocks [all_clocks] > $build_dir/reports/5_cts_latency.rpt
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach {kind delay} {setup max hold min} {
    set path [lindex [find_timing_paths -path_group $name -path_delay $delay -group_path_count 1] 0]
    if {[llength $path] > 0} {
      puts [format "%-12s %s %8.1f ps at %s" $name $kind [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
}
report_checks -path_delay max -group_path_count 10 -format end > $build_dir/reports/5_cts_paths.rpt
report_checks -path_delay min -group_path_count 10 -format end >> $build_dir/reports/5_cts_paths.rpt
elapsed "reports"
save_stage $build_dir/5_2_cts_repair.odb
