source flow/settings.tcl
load_stage $build_dir/4_place.odb
set block [ord::get_db_block]
set started [clock seconds]
proc elapsed {step} {
  puts [format "-- %s at %d s" $step [expr {[clock seconds] - $::started}]]
}

# The platform's clock wire estimate (51 ohm/um) is for the lowest layers. The tree is routed on M5 and above.
set_wire_rc -clock -layer M5

# macro clock pins off the tree while it is built
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {clk rclk wclk} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend macro_clocks [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "[llength $macro_clocks] macro clock pins taken off the tree"

# Clock gates move to SLVT at four times the drive, so that each gated branch stays shallow and its
# gate is clocked close to the registers that feed its enable. The core's gates are then cloned
# and sized again to stand in for leaf buffers.
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
set gates 0
foreach inst [$block getInsts] {
  if {[string match "ICGx*" [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gates
  }
}
puts "$gates clock gates set to $clock_gate_cell"

source flow/skew_schedule.tcl
source flow/clock_embed.tcl
source flow/clock_top.tcl
source flow/clock_leaves.tcl
set core_gates [clone_clock_gates clk_core $leaf_gate_cell $clock_cluster_size $leaf_reach_um]

# register trees
repair_clock_inverters
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -balance_levels \
  -apply_ndr none \
  -repair_clock_nets
elapsed "clock tree"

# Trunk wires get twice the spacing on M4 to M7 at the minimum width. A double width left
# rect-only markers at the vias on M4 and M5 (run route-1), and on M6 the deck forbids a width that
# is an even multiple of the minimum (M6.W.3, run route-2).
# create_ndr did not take per-layer values here, so the rule is built in odb.
set tech [[ord::get_db] getTech]
set trunk_rule [odb::dbTechNonDefaultRule_create $block clock_trunk]
foreach name {M1 M2 M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $name]
  set rule [odb::dbTechLayerRule_create $trunk_rule $layer]
  set spacing_scale [expr {$name in {M4 M5 M6 M7} ? 2 : 1}]
  $rule setWidth [$layer getWidth]
  $rule setSpacing [expr {$spacing_scale * [$layer getSpacing]}]
}

flatten_gated_branches $core_gates
set leaf_drivers [reembed_tree clk_core_regs $leaf_driver_capacity $leaf_driver_rounds $core_gates]
if {$register_top eq "balanced"} {
  set register_root [build_register_top clk_core_regs $leaf_drivers]
} else {
  repeat_far_drivers $leaf_drivers $driver_reach_um $clock_repeater
  set register_root [net_load [$block findNet clk_core_regs]]
}
buffer_clock_port clk_core $clock_port_buffer
if {$trunk_built} {
  build_trunk clk_core $register_root $trunk_rule
}
elapsed "trunk and top"

set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement
report_trunk clk_core $register_root
set trunk_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![string match "*clk_core*" [$net getName]]} {
    continue
  }
  set buffers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match "clkbuf*" [[$iterm getInst] getName]]} {
      incr buffers
    }
  }
  if {$buffers > 1} {
    $net setNonDefaultRule $trunk_rule
    incr trunk_nets
  }
}
puts "$trunk_nets clock nets with the trunk rule"

apply_macro_taps $macro_clocks
apply_leaf_offsets
source flow/clock_leaves.tcl
split_far_leaves $leaf_reach_um $leaf_split_buffer clock_leaf_split beside
source flow/root_delay.tcl
delay_interface_roots $root_delay_ports $root_delay_buffer $root_delay_limit $root_delay_lead_ps

# macro offsets on global-route parasitics
source flow/settings_routing.tcl
detailed_placement
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion
estimate_parasitics -global_routing
delay_early_macros $macro_clocks
report_schedule $build_dir/reports/skew_schedule.rpt
elapsed "schedule"

save_stage $build_dir/5_1_cts_tree.odb
