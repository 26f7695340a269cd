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

# the cells from a clock pin back to its port, port end first: name, master, output arrival
proc clock_links {name} {
  set links {}
  set net [get_nets -of_objects [get_pins $name]]
  while {1} {
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} {
      return [lreverse $links]
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    lappend links [list [get_full_name $cell] $master [pin_arrival [get_full_name $driver]]]
    if {[string match ICG* $master]} {
      set input [get_pins [get_full_name $cell]/CLK]
    } else {
      set input [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
    }
    set net [get_nets -of_objects $input]
  }
}

# one line a cell, with the delay from the output above it (cell and wire)
proc report_chain {report name arrival} {
  puts $report [format "  %.1f %s" $arrival $name]
  set before 0.0
  set level 0
  foreach link [clock_links $name] {
    lassign $link cell master output
    incr level
    puts $report [format "      %2d  %-70s %-22s %6.1f  %+6.1f" $level $cell $master $output [expr {$output - $before}]]
    set before $output
  }
  puts $report [format "          %-70s %-22s %6.1f  %+6.1f" "clock pin" "" $arrival [expr {$arrival - $before}]]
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
  if {$clock ne "clk_core"} {
    continue
  }
  foreach entry [concat [lrange $registers 0 1] [lrange $registers end-4 end]] {
    report_chain $report {*}$entry
  }

  # registers behind each clock gate, and those behind none
  set gated {}
  set ungated {}
  foreach entry $registers {
    lassign $entry name arrival
    set gate ""
    set depth 0
    foreach link [lreverse [clock_links $name]] {
      if {[string match ICG* [lindex $link 1]]} {
        set gate [lindex $link 0]
        set gate_output [lindex $link 2]
        break
      }
      incr depth
    }
    if {$gate eq ""} {
      lappend ungated $arrival
      set latest_ungated [list $name $arrival]
      continue
    }
    if {![dict exists $gated $gate]} {
      dict set gated $gate [dict create clock [pin_arrival $gate/CLK] output $gate_output depth 0 arrivals {}]
    }
    dict set gated $gate depth [expr {max($depth, [dict get $gated $gate depth])}]
    dict set gated $gate arrivals [concat [dict get $gated $gate arrivals] [list $arrival]]
  }
  set ungated [lsort -real $ungated]
  report_chain $report {*}$latest_ungated
  set all_gated {}
  dict for {gate data} $gated {
    lappend all_gated {*}[dict get $data arrivals]
  }
  set all_gated [lsort -real $all_gated]
  puts $report [format "  ungated registers %d  min %.1f  max %.1f ps" [llength $ungated] [lindex $ungated 0] [lindex $ungated end]]
  if {[llength $all_gated] > 0} {
    puts $report [format "  gated registers %d behind %d gates  min %.1f  max %.1f ps" [llength $all_gated] [dict size $gated] \
      [lindex $all_gated 0] [lindex $all_gated end]]
  }
  set rows {}
  dict for {gate data} $gated {
    set values [lsort -real [dict get $data arrivals]]
    lappend rows [list $gate [dict get $data clock] [dict get $data output] [dict get $data depth] [llength $values] \
      [lindex $values 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values end]]
  }
  foreach row [lsort -real -index 7 $rows] {
    puts $report [format "  gate %-56s clock %6.1f  output %6.1f  buffers below %d  registers %3d  %6.1f %6.1f %6.1f ps" {*}$row]
  }
}
close $report
set misses [report_schedule "$::env(TREE_REPORT).schedule"]
set file [open $::env(TREE_REPORT) a]
puts $file "schedule misses $misses"
close $file
puts "wrote $::env(TREE_REPORT)"
