# Clock arrivals of a database from the tree stage on, on global-route parasitics at the slow
# corner, or the fast one with TREE_CORNER=fast: TREE_ODB names the database, TREE_REPORT the report. Used to judge tree changes without
# routing; it is no sign-off figure. Against sign-off's parasitics of run route-8, it read the
# core's mean 35 ps and its latest register 58 ps later.
source flow/settings.tcl
source flow/settings_routing.tcl
source flow/skew_schedule.tcl
source $platform_dir/liberty_suppressions.tcl
set process SS
if {[info exists ::env(TREE_CORNER)] && $::env(TREE_CORNER) eq "fast"} {
  set process FF
}
foreach vt {LVT RVT SLVT} {
  foreach {group version} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_$version
  }
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}
read_db $::env(TREE_ODB)
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform_dir/setRC.tcl

detailed_placement
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 30 -allow_congestion
estimate_parasitics -global_routing
find_timing_paths -path_delay max -group_path_count 1

proc percentile {values fraction} {
  return [lindex $values [expr {int($fraction * ([llength $values] - 1))}]]
}

# the buffers and arrivals from a clock pin back to its port
proc clock_chain {name} {
  set text ""
  set net [get_nets -of_objects [get_pins $name]]
  while {1} {
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} {
      return "$text <- port"
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    append text [format " <- %s %s (%.0f)" [get_full_name $cell] $master [pin_arrival [get_full_name $driver]]]
    if {[string match ICG* $master]} {
      set input [get_pins [get_full_name $cell]/CLK]
    } else {
      set input [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
    }
    set net [get_nets -of_objects $input]
  }
}

set report [open $::env(TREE_REPORT) w]
foreach clock {clk_core clk_usb clk_emu_rx clk_emu_tx clk_apb} {
  set registers {}
  set macros {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set name [get_full_name $pin]
    if {[string match "fake*" [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend macros [list $name [pin_arrival $name]]
    } else {
      lappend registers [list $name [pin_arrival $name]]
    }
  }
  if {[llength $registers] == 0} {
    close $report
    error "no registers on $clock"
  }
  set registers [lsort -real -index 1 $registers]
  set arrivals {}
  set sum 0.0
  foreach entry $registers {
    lappend arrivals [lindex $entry 1]
    set sum [expr {$sum + [lindex $entry 1]}]
  }
  set mean [expr {$sum / [llength $arrivals]}]
  puts $report [format "%-10s registers %5d  min %.1f  p5 %.1f  median %.1f  p95 %.1f  max %.1f  mean %.1f  spread %.1f ps" \
    $clock [llength $arrivals] [lindex $arrivals 0] [percentile $arrivals 0.05] [percentile $arrivals 0.5] \
    [percentile $arrivals 0.95] [lindex $arrivals end] $mean [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
  foreach entry [lsort -real -index 1 $macros] {
    lassign $entry name arrival
    puts $report [format "  macro %-62s %.1f ps, %+.1f ps from the mean" $name $arrival [expr {$arrival - $mean}]]
  }
  if {$clock eq "clk_core"} {
    foreach entry [concat [lrange $registers 0 1] [lrange $registers end-2 end]] {
      puts $report [format "  %.1f %s%s" [lindex $entry 1] [lindex $entry 0] [clock_chain [lindex $entry 0]]]
    }
  }
}
close $report
puts "wrote $::env(TREE_REPORT)"
