# Hold repair in shift mode. With one test clock on all five clock ports, the interface trees
# (about 65 to 160 ps at the slow corner) clock their registers long before the core tree
# (about 250 to 400 ps), so crossing paths into the core and the ports, timed against the test
# clock's mean arrival, miss hold (run route-3). The functional repair cannot see these paths, so
# this session reads the shift-mode SDC alone and buffers them. The functional session that follows
# times the result again.
source flow/settings.tcl
# The functional repair's margin: with a larger one (15 ps) the repair spent its 2,120 buffers on
# scan paths 10 to 15 ps clear, which the functional repair had already left at 10.
set shift_hold_margin $hold_margin
set ::clock_tree_built 1
set in_odb $::env(STAGE_IN)
set out_odb $::env(STAGE_OUT)
read_views 1
read_db $in_odb
read_sdc constraints/shift.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set started [clock seconds]

report_worst_slack -min
report_tns -min
# The repair is bounded; what it leaves stands in the reports below and at sign-off.
if {[catch {repair_timing -hold -hold_margin $shift_hold_margin -max_buffer_percent 3 -max_iterations 3000} message]} {
  puts "shift-mode hold repair stopped: $message"
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min
report_tns -min
report_checks -path_delay min -group_path_count 20 -format end > [file rootname $out_odb]_shift_hold.rpt
puts [format "-- shift-mode hold repair at %d s" [expr {[clock seconds] - $started}]]
save_stage $out_odb
