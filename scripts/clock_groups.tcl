# Core register arrivals grouped by the buffer above each leaf buffer, with the chain of buffers up
# to the clock port, to read where a tree loses its time. GROUPS_ODB names the database and
# GROUPS_REPORT the report. With GROUPS_SPEF the arrivals are timed on those parasitics (sign-off's
# extraction of a routed block), else on a global route of the database; either way at the slow
# corner. It reads trees, and is no sign-off figure.
source flow/settings.tcl
source flow/skew_schedule.tcl
source $platform_dir/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach {group version} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_$version
  }
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}
foreach name {GROUPS_ODB GROUPS_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "CLOCK GROUPS FAIL: $name is not set"
    exit 1
  }
}
if {![file exists $::env(GROUPS_ODB)]} {
  puts "CLOCK GROUPS FAIL: no database $::env(GROUPS_ODB)"
  exit 1
}
read_db $::env(GROUPS_ODB)
set ::clock_tree_built 1
read_sdc $func_sdc
if {[info exists ::env(GROUPS_SPEF)] && $::env(GROUPS_SPEF) ne ""} {
  if {![file exists $::env(GROUPS_SPEF)]} {
    puts "CLOCK GROUPS FAIL: no parasitics $::env(GROUPS_SPEF)"
    exit 1
  }
  read_spef $::env(GROUPS_SPEF)
  set source "parasitics $::env(GROUPS_SPEF)"
} else {
  source flow/settings_routing.tcl
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
  foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations 30 -allow_congestion
  estimate_parasitics -global_routing
  set source "global-route parasitics"
}
find_timing_paths -path_delay max -group_path_count 1

# the buffers and gates from a clock pin back to the port: name, master, output arrival, place (um)
proc chain {name} {
  set out {}
  set net [get_nets -of_objects [get_pins $name]]
  while {1} {
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} {
      return $out
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    lassign [[sta::sta_to_db_inst $cell] getLocation] x y
    lappend out [list [get_full_name $cell] $master [format %.0f [pin_arrival [get_full_name $driver]]] \
      [format "%.0f,%.0f" [odb_microns $x] [odb_microns $y]]]
    if {[string match ICG* $master]} {
      set input [get_pins [get_full_name $cell]/CLK]
    } else {
      set input [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
    }
    set net [get_nets -of_objects $input]
  }
}

set registers {}
foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
  set name [get_full_name $pin]
  if {[string match "fake*" [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  lappend registers [list $name [pin_arrival $name]]
}
if {[llength $registers] == 0} {
  puts "CLOCK GROUPS FAIL: no register on clk_core"
  exit 1
}
set registers [lsort -real -index 1 $registers]
set total 0.0
foreach entry $registers {
  set total [expr {$total + [lindex $entry 1]}]
}
set count [llength $registers]
set report [open $::env(GROUPS_REPORT) w]
puts $report "clk_core registers at the slow corner on $source, $::env(GROUPS_ODB)"
puts $report [format "registers %d  earliest %.1f  mean %.1f  latest %.1f  spread %.1f ps" $count \
  [lindex $registers 0 1] [expr {$total / $count}] [lindex $registers end 1] \
  [expr {[lindex $registers end 1] - [lindex $registers 0 1]}]]
set bins {}
foreach entry $registers {
  dict incr bins [expr {int([lindex $entry 1] / 10) * 10}]
}
dict for {bin number} $bins {
  puts $report [format "  %d to %d ps: %d" $bin [expr {$bin + 10}] $number]
}

# groups by the buffer above the leaf buffer; a group behind a clock gate is marked gated
set groups {}
set paths {}
foreach entry $registers {
  set links [chain [lindex $entry 0]]
  set key [lindex $links 1 0]
  if {[string match ICG* [lindex $links 0 1]] || [string match ICG* [lindex $links 1 1]]} {
    set key "gated $key"
  }
  dict lappend groups $key [lindex $entry 1]
  if {![dict exists $paths $key]} {
    dict set paths $key [lrange $links 1 end]
  }
}
set rows {}
dict for {key arrivals} $groups {
  set arrivals [lsort -real $arrivals]
  set sum 0.0
  foreach arrival $arrivals {
    set sum [expr {$sum + $arrival}]
  }
  lappend rows [list $key [llength $arrivals] [lindex $arrivals 0] [expr {$sum / [llength $arrivals]}] [lindex $arrivals end]]
}
foreach row [lsort -real -index 3 $rows] {
  lassign $row key number earliest mean latest
  puts $report [format "%-64s %5d  %.1f  %.1f  %.1f ps" $key $number $earliest $mean $latest]
  set text ""
  foreach link [dict get $paths $key] {
    lassign $link cell master arrival place
    append text " <- $cell $master $arrival ($place)"
  }
  puts $report "   $text"
}
close $report
puts "wrote $::env(GROUPS_REPORT)"
