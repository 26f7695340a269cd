# trial branch-wire-1, not a flow stage: the early macro branch routed again
# VARIANT=layers keeps the width and sets the clock layers to M6-M7
# VARIANT=wide takes the width table's 0.16 um on M6 and M7
source flow/settings.tcl
source flow/settings_routing.tcl
set ::clock_tree_built 1
load_stage $::env(ECO_IN)
set block [ord::get_db_block]
if {$::env(VARIANT) eq "layers"} {
  set_routing_layers -signal $signal_layers -clock M6-M7
} else {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}
global_route -start_incremental
set nets {}
foreach net [$block getNets] {
  if {[string match clknet_macro_clk_core* [$net getName]]} { lappend nets $net }
}
puts "TRIAL [llength $nets] branch nets: [lmap n $nets {$n getName}]"
if {$::env(VARIANT) eq "wide"} {
  set tech [[ord::get_db] getTech]
  set rule [odb::dbTechNonDefaultRule_create $block macro_wide]
  foreach name {M1 M2 M3 M4 M5 M6 M7} {
    set layer [$tech findLayer $name]
    set lr [odb::dbTechLayerRule_create $rule $layer]
    if {$name in {M6 M7}} {
      $lr setWidth [expr {5 * [$layer getWidth]}]
      $lr setSpacing [expr {round(2.25 * [$layer getWidth])}]
    } else {
      $lr setWidth [$layer getWidth]
      $lr setSpacing [expr {($name in {M4 M5} ? 2 : 1) * [$layer getSpacing]}]
    }
  }
  foreach net $nets { $net setNonDefaultRule $rule }
}
foreach net $nets {
  set w [$net getWire]
  if {$w ne "NULL"} { odb::dbWire_destroy $w }
}
global_route -end_incremental -congestion_report_file $build_dir/reports/trial_congestion.rpt
set_routing_layers -signal $signal_layers -clock $clock_layers
source flow/eco_markers.tcl
eco_detailed_route $build_dir/reports/trial_drc.rpt $build_dir/reports/trial_droute.log
set markers_left [eco_clear_markers $build_dir/reports/trial_drc.rpt]
puts "TRIAL markers $markers_left"
set fill_masters {}
foreach vt {R L SL} {
  foreach cell $fill_cells { lappend fill_masters [regsub {_R$} $cell "_$vt"] }
}
filler_placement $fill_masters
global_connect
check_placement -verbose
save_stage $build_dir/7_route.odb
