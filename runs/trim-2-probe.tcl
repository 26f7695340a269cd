# Probe of run trim-2 (not in the flow): one clock edit on release-12's routed database, routed again
# with or without the trunk rule on the nets that it touches, and each net's wire per layer with its
# resistance from the layers' sheet resistance (vias not counted). Run from the checkout with build/
# holding release-12's build: VARIANT=ndr or VARIANT=nondr openroad -no_init -exit runs/trim-2-probe.tcl
# It ran in a copy of build e1, then writing to a scratch folder; it writes its database and router report
# under /tmp.
source flow/settings.tcl
source flow/settings_routing.tcl
set ::clock_tree_built 1
set_thread_count 6
load_stage build/uasp/7_2_eco.odb
remove_fillers
set block [ord::get_db_block]
# wire per layer and its resistance, summed over the net
proc wire_layers {name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} { return "$name: no wire" }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  array set len {}
  set prev {}; set layer ""; set res 0.0
  while {1} {
    set op [$decoder next]
    if {$op == 8} break
    if {$op <= 2} { set layer [$decoder getLayer]; set prev {} }
    if {$op == 3 || $op == 4} {
      set pt [lrange [$decoder getPoint] 0 1]
      if {$prev ne {}} {
        set d [expr {abs([lindex $pt 0]-[lindex $prev 0]) + abs([lindex $pt 1]-[lindex $prev 1])}]
        set l [$layer getName]
        set len($l) [expr {[info exists len($l)] ? $len($l)+$d : $d}]
        set res [expr {$res + [$layer getResistance] * $d / double([$layer getWidth])}]
      }
      set prev $pt
    }
  }
  set out "$name:"
  foreach l [lsort [array names len]] { append out [format " %s %.1f" $l [expr {$len($l)*1.0/$dbu}]] }
  append out [format " wire R %.0f ohm" $res]
  return $out
}
set nets {clknet_top_2_7_clk_core_regs clknet_top_2_8_clk_core_regs}
foreach n $nets { puts "before [wire_layers $n]" }
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental
set inst [$block findInst clkbuf_5_24_0_clk_core_regs]
set a [$inst findITerm A]
$a disconnect
$a connect [$block findNet clknet_top_2_8_clk_core_regs]
foreach n $nets {
  set net [$block findNet $n]
  set w [$net getWire]; if {$w ne "NULL"} { odb::dbWire_destroy $w }
  if {$::env(VARIANT) eq "nondr"} { $net setNonDefaultRule NULL }
  puts "$n rule [$net getNonDefaultRule]"
}
global_route -end_incremental
detailed_route -output_drc /tmp/trim_probe_$::env(VARIANT)_drc.rpt -verbose 1
foreach n $nets { puts "after [wire_layers $n]" }
write_db /tmp/trim_probe_$::env(VARIANT).odb
exit
