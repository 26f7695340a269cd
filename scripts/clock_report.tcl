# Insertion delay, skew and the skew schedule on one corner of the routed block.
# LAYOUT names the database (default the final one), CORNER is slow or fast. One corner a session,
# because with both loaded a fast-corner figure can pick up slow-corner latency.
source flow/settings.tcl
source flow/skew_schedule.tcl
set layout [expr {[info exists ::env(LAYOUT)] ? $::env(LAYOUT) : "$build_dir/final/uasp.odb"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set process [dict get {slow SS fast FF} $corner]
set insertion_limit_ps 350
set skew_limit_ps 80

if {![file exists $layout]} {
  puts "CLOCK REPORT FAIL: no database $layout"
  exit 1
}

source $platform_dir/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach {group version} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_$version
  }
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}
read_db $layout
set ::clock_tree_built 1
read_sdc $func_sdc
# Parasitics are sign-off's extraction of the same database. The flow's own extraction read the core
# tree's latest sink at 245.5 ps on run route-3 where sign-off's slow-corner parasitics give 407 ps.
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "build/signoff/uasp/parasitics"}]
set spef $parasitics/$process.spef
if {![file exists $spef]} {
  puts "CLOCK REPORT FAIL: no parasitics $spef (run signoff first)"
  exit 1
}
read_spef $spef

# scheduled sinks are judged against the schedule, and left out of the skew
set scheduled {}
foreach row [read_schedule] {
  foreach pattern [dict get $row sinks] {
    foreach pin [get_pins -quiet $pattern] {
      lappend scheduled [get_full_name $pin]
    }
  }
}

set failures 0
puts [format "%-11s %8s %8s %8s %8s  (%s corner, %s)" clock min_ps mean_ps max_ps skew_ps $corner $layout]
foreach clock {clk_core clk_usb clk_emu_rx clk_emu_tx clk_apb} {
  set arrivals {}
  set latest 0.0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set name [get_full_name $pin]
    set arrival [pin_arrival $name]
    set latest [expr {max($latest, $arrival)}]
    if {$name ni $scheduled} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    puts "CLOCK REPORT FAIL: no register on $clock"
    exit 1
  }
  set arrivals [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set skew [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]
  set verdict ok
  if {$latest > $insertion_limit_ps || $skew > $skew_limit_ps} {
    set verdict MISS
    incr failures
  }
  puts [format "%-11s %8.1f %8.1f %8.1f %8.1f  insertion %.1f ps  %s" $clock [lindex $arrivals 0] $mean \
    [lindex $arrivals end] $skew $latest $verdict]
}

# clk_core's trunk, and where its sinks lie against the clock entry
set block [ord::get_db_block]
set root ""
foreach iterm [[$block findNet clk_core_regs] getITerms] {
  if {[$iterm isInputSignal]} {
    set root [[$iterm getInst] getName]
  }
}
if {$root eq ""} {
  puts "CLOCK REPORT FAIL: no register root on clk_core_regs"
  exit 1
}
puts [format "clk_core trunk: %.1f ps from the port to the output of the register root %s" [pin_arrival $root/Y] $root]
set entry [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set entry_x [expr {([$entry xMin] + [$entry xMax]) / 2}]
set entry_y [expr {([$entry yMin] + [$entry yMax]) / 2}]
set xs {}
set ys {}
set farthest 0
foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {$inst eq "NULL" || $inst eq ""} {
    puts "CLOCK REPORT FAIL: no cell for [get_full_name $pin]"
    exit 1
  }
  lassign [$inst getLocation] x y
  lappend xs $x
  lappend ys $y
  set farthest [expr {max($farthest, abs($x - $entry_x) + abs($y - $entry_y))}]
}
puts [format "clk_core sinks: box (%.1f, %.1f) to (%.1f, %.1f) um, farthest %.1f um from the entry (Manhattan)" \
  [odb_microns [tcl::mathfunc::min {*}$xs]] [odb_microns [tcl::mathfunc::min {*}$ys]] \
  [odb_microns [tcl::mathfunc::max {*}$xs]] [odb_microns [tcl::mathfunc::max {*}$ys]] [odb_microns $farthest]]

set misses [report_schedule $build_dir/reports/clock_schedule_$corner.rpt]
if {$misses > 0} {
  incr failures
}
if {$failures > 0} {
  puts "CLOCK REPORT FAIL: $failures of 6 items missed at the $corner corner"
  exit 1
}
puts "CLOCK REPORT PASS at the $corner corner"
