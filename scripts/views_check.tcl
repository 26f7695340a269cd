source flow/settings.tcl
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : ""}]
set side [expr {[info exists ::env(VIEWS_CHECK_SIDE)] ? $::env(VIEWS_CHECK_SIDE) : "flat"}]
if {$corner ni {slow typ fast} || $mode ni {func shift}} {
  puts "VIEWS CHECK FAIL: CORNER must be slow, typ or fast and MODE func or shift, not '$corner' and '$mode'"
  exit 1
}
set process [dict get {slow SS typ TT fast FF} $corner]
set mode_sdc [dict get [list func $func_sdc shift constraints/shift.sdc] $mode]
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "$build_dir/views"}]
set view_late [expr {[info exists ::env(VIEW_LATE)] ? $::env(VIEW_LATE) : "$views/uasp_${mode}_${corner}_late.lib"}]
set view_early [expr {[info exists ::env(VIEW_EARLY)] ? $::env(VIEW_EARLY) : "$views/uasp_${mode}_${corner}_early.lib"}]
set view_sdc [expr {[info exists ::env(VIEW_SDC)] ? $::env(VIEW_SDC) : "$views/uasp_$mode.sdc"}]
set view_lef $views/uasp.lef
set spef $views/uasp_$corner.spef
set layout [expr {[info exists ::env(LAYOUT)] ? $::env(LAYOUT) : "$build_dir/final/uasp.odb"}]
set check_dir $build_dir/views_check
set name ${mode}_$corner
set top_netlist $check_dir/uasp_top.v
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
file mkdir $check_dir

# A difference above this fails: half the flow's hold margin, so that a view error large enough to use
# up that margin at the top is caught. The view's input and clock arcs are scalars, written at the
# ideal slew of a port without a driving cell, where the flat block sees the slew of its BUFx4.
set tolerance_ps [expr {$hold_margin / 2.0}]

proc fail {message} {
  puts "VIEWS CHECK FAIL ($::mode, $::corner, $::side): $message"
  exit 1
}

proc require {args} {
  foreach path $args {
    if {![file exists $path]} {
      fail "missing file $path"
    }
  }
}

source flow/gate_liberty.tcl

proc read_corner_libs {} {
  global platform_dir lib_dir process macro_masters check_dir
  source $platform_dir/liberty_suppressions.tcl
  suppress_message STA 1111
  foreach vt {LVT RVT SLVT} {
    foreach {group version} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      set library $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_$version
      if {$group eq "SEQ"} {
        set library [gate_liberty $library $check_dir/liberty]
      }
      read_liberty $library
    }
  }
  foreach macro $macro_masters {
    read_liberty $lib_dir/$macro.lib
  }
}

proc ps {seconds} {
  return [format %.2f [expr {$seconds * 1e12}]]
}

# worst slack of the port's paths at one side, max or min
proc port_slack {port direction side} {
  if {$direction eq "input"} {
    set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1]
  } else {
    set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1]
  }
  set worst ""
  foreach end $ends {
    if {$worst eq "" || [$end slack] < $worst} {
      set worst [$end slack]
    }
  }
  return [expr {$worst eq "" ? "none" : [ps $worst]}]
}

proc clock_ports {} {
  set names {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend names [get_full_name $source]
    }
  }
  return $names
}

# port lines: port name, direction, setup and hold slack; then clock lines: clock name, edge, latest,
# earliest; then sdc lines: the SDC's name and value
proc write_results {path ports clocks numbers} {
  set skip [clock_ports]
  set channel [open $path w]
  set count 0
  set named {}
  foreach port $ports {
    lappend named [list [get_full_name $port] $port]
  }
  foreach pair [lsort -dictionary -index 0 $named] {
    lassign $pair name port
    if {$name in $skip} continue
    set direction [get_property $port direction]
    puts $channel [join [list port $name $direction [port_slack $port $direction max] [port_slack $port $direction min]]]
    incr count
  }
  dict for {clock edges} $clocks {
    dict for {edge times} $edges {
      puts $channel [join [list clock $clock $edge [format %.2f [dict get $times max]] [format %.2f [dict get $times min]]]]
      incr count
    }
  }
  dict for {key value} $numbers {
    puts $channel [join [list sdc $key [format %.2f $value]]]
    incr count
  }
  puts $channel "end $count"
  close $channel
}

proc read_results {path} {
  if {![file exists $path]} {
    fail "missing result table $path"
  }
  set channel [open $path]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  set number {^(none|-?[0-9]+\.[0-9]+)$}
  set table {}
  set ended 0
  set count 0
  foreach line $lines {
    set fields [split $line " "]
    if {$ended} {
      fail "unparsed line in $path after its end: '$line'"
    } elseif {[regexp {^end (\d+)$} $line -> total]} {
      if {$total != $count} {
        fail "$path counts $total lines and has $count"
      }
      set ended 1
    } elseif {[llength $fields] == 5 && [lindex $fields 0] eq "port" && [lindex $fields 2] in {input output}
              && [regexp $number [lindex $fields 3]] && [regexp $number [lindex $fields 4]]} {
      dict set table port [lindex $fields 1] [lrange $fields 2 end]
      incr count
    } elseif {[llength $fields] == 5 && [lindex $fields 0] eq "clock" && [lindex $fields 2] in {rise fall}
              && [regexp $number [lindex $fields 3]] && [regexp $number [lindex $fields 4]]} {
      dict set table clock [lindex $fields 1] [lindex $fields 2] [lrange $fields 3 end]
      incr count
    } elseif {[llength $fields] == 3 && [lindex $fields 0] eq "sdc" && [regexp $number [lindex $fields 2]]} {
      dict set table sdc [lindex $fields 1] [lindex $fields 2]
      incr count
    } else {
      fail "unparsed line in $path: '$line'"
    }
  }
  if {!$ended} {
    fail "$path ends early"
  }
  return $table
}

# view: one instance of the block at a top of its own, on the early and late views and the top's SDC
if {$side eq "view"} {
  require $tech_lef $view_lef $view_late $view_early $view_sdc $top_netlist
  read_corner_libs
  read_liberty -max $view_late
  read_liberty -min $view_early
  read_lef $tech_lef
  read_lef $view_lef
  read_verilog $top_netlist
  link_design uasp_top
  set channel [open $view_early]
  if {![regexp -line {^library \((\S+)\) \{$} [read $channel] -> early_library]} {
    fail "no library name in $view_early"
  }
  close $channel
  set late_library [get_name [get_property [get_property [get_cells u_uasp] liberty_cell] library]]
  set uasp_corner $corner
  read_sdc $view_sdc
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1

  # insertion delay through the view's clock arcs, as the timer reports it
  set report $check_dir/view_latency_$name.rpt
  report_clock_latency -include_internal_latency -digits 3 > $report
  set channel [open $report]
  set clocks {}
  set clock ""
  set edge ""
  foreach line [split [read $channel] \n] {
    if {[regexp {^Clock (\S+)$} $line -> clock]} {
    } elseif {[regexp {^(rise|fall) -> (rise|fall)$} $line -> source sink]} {
      set edge [expr {$source eq $sink ? $source : ""}]
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $line -> earliest latest]} {
      if {$clock eq "" || $edge eq ""} {
        fail "latency line outside a clock section in $report: '$line'"
      }
      dict set clocks $clock $edge [dict create max [expr {$latest}] min [expr {$earliest}]]
    } elseif {[regexp {^\s*$|^-+$|^\s+min\s+max$|^\s*-?[0-9.]+\s+-?[0-9.]+ (source|internal clock) latency$|^\s*-?[0-9.]+\s+network latency \S+$|^\s+-?[0-9.]+ skew$} $line]} {
    } else {
      fail "unparsed line in $report: '$line'"
    }
  }
  close $channel

  set numbers {}
  if {[array exists uasp_insertion]} {
    foreach key [lsort [array names uasp_insertion]] {
      dict set numbers $key $uasp_insertion($key)
    }
  }
  set channel [open $check_dir/view_$name.library w]
  puts $channel "$late_library $early_library"
  close $channel
  write_results $check_dir/view_$name.txt [get_ports *] $clocks $numbers
  exit 0
}

# flat: the routed block on the views' own parasitics
require $layout $spef $mode_sdc $tech_lef $view_lef $view_late $view_early $view_sdc
read_corner_libs
if {[file extension $layout] eq ".v"} {
  read_lef $tech_lef
  foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
  }
  read_verilog $layout
  link_design uasp
} else {
  read_db $layout
}
# as sign-off times the block: parasitics ahead of the constraints, where at_mean_arrival picks its
# register, and again after them for the port loads
read_spef $spef
set ::clock_tree_built 1
read_sdc $mode_sdc
read_spef $spef
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# A net that drives loads without parasitics means the SPEF is of another netlist.
set annotation $check_dir/annotation_$name.rpt
report_parasitic_annotation -report_unannotated > $annotation
set unannotated {}
set channel [open $annotation]
foreach line [split [read $channel] \n] {
  set pin_name [string trim $line]
  if {$pin_name eq "" || [string match "Found *" $pin_name]} continue
  set pin [get_pins -quiet $pin_name]
  if {$pin eq "" && [get_ports -quiet $pin_name] ne ""} {
    set pin [sta::get_port_pin [get_ports $pin_name]]
  }
  if {$pin eq ""} {
    fail "unparsed line in $annotation: '$line'"
  }
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {$other ne $pin && [$other is_load]} {
      lappend unannotated $pin_name
      break
    }
  }
  $pins finish
}
close $channel

# False paths that start at an input or end at an output, by port and side, from the constraints as the
# timer holds them.
set written $check_dir/flat_$name.sdc
write_sdc -no_timestamp $written
set port_false_paths {}
proc sdc_objects {kind args} {
  return $kind:[lindex $args end]
}
proc sdc_false_path {args} {
  set sides {min max}
  set ends {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    switch -- $word {
      -setup {
        set sides max
      }
      -hold {
        set sides min
      }
      -from - -to - -through {
        incr i
        dict set ends $word [lindex $args $i]
      }
      default {
        fail "unparsed set_false_path in $::written: [join $args]"
      }
    }
  }
  if {[dict size $ends] != 1 || [dict exists $ends -through]} return
  lassign $ends role objects
  foreach object $objects {
    if {![regexp {^port:(.+)$} $object -> object_name]} continue
    foreach side $sides {
      dict set ::port_false_paths $role $object_name $side 1
    }
  }
}
set parser [interp create -safe]
foreach kind {port pin cell clock net lib_cell} {
  $parser alias get_${kind}s sdc_objects $kind
}
$parser alias set_false_path sdc_false_path
$parser eval {proc unknown {args} {}}
set channel [open $written]
$parser eval [read $channel]
close $channel
interp delete $parser

# top netlist, ports of the same names as the block's
set ports {}
set buses {}
foreach port [get_ports *] {
  set port_name [get_full_name $port]
  set direction [get_property $port direction]
  if {$direction in {power ground}} continue
  if {$direction ni {input output}} {
    fail "port $port_name is $direction"
  }
  lappend ports $port
  if {[regexp {^(.+)\[([0-9]+)\]$} $port_name -> base bit]} {
    dict lappend buses $base $bit
    dict set directions $base $direction
  } else {
    dict set buses $port_name {}
    dict set directions $port_name $direction
  }
}
set channel [open $top_netlist w]
puts $channel "module uasp_top ([join [dict keys $buses] {, }]);"
dict for {base bits} $buses {
  set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
  puts $channel "  [dict get $directions $base] $range$base;"
}
set connections {}
foreach base [dict keys $buses] {
  lappend connections ".$base\($base\)"
}
puts $channel "  uasp u_uasp ([join $connections {, }]);"
puts $channel "endmodule"
close $channel

# clock, source edge and clock source pin of a clock path
proc path_clock {path} {
  if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) .*clk_src (\S+)} [$path tag] -> clock mark source]} {
    fail "no clock in path tag '[$path tag]'"
  }
  return [list $clock [expr {$mark eq "^" ? "rise" : "fall"}] $source]
}

# latest and earliest arrival of each clock edge at the pins, from the edge, in ps
proc clock_arrivals {pins} {
  set found {}
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    foreach side {max min} {
      foreach transition {rise fall} {
        set paths [$vertex path_iterator $transition $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![string match "*(clock prop)*" [$path tag]]} continue
          lassign [path_clock $path] clock edge
          set time [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e12}]
          set key [list $clock $edge $side]
          dict set found {*}$key [expr {[dict exists $found {*}$key] ? [tcl::mathfunc::$side $time [dict get $found {*}$key]] : $time}]
        }
        $paths finish
      }
    }
  }
  return $found
}

# vertex arrivals are read as they stand, so the search is brought up to date first
sta::worst_slack_cmd max
set clocks [clock_arrivals [all_registers -clock_pins]]
set numbers {}
foreach clock [lsort [dict keys $clocks]] {
  dict set numbers $clock,latest [dict get $clocks $clock rise max]
  dict set numbers $clock,earliest [dict get $clocks $clock rise min]
  set reference [lindex [at_mean_arrival $clock] end]
  set arrivals [clock_arrivals [list $reference]]
  dict set numbers $clock,mean_late [dict get $arrivals $clock rise max]
  dict set numbers $clock,mean_early [dict get $arrivals $clock rise min]
}
write_results $check_dir/flat_$name.txt $ports $clocks $numbers

set log $check_dir/view_$name.log
set ::env(VIEWS_CHECK_SIDE) view
file delete $check_dir/view_$name.txt $check_dir/view_$name.library
if {[catch {exec openroad -no_init -exit -threads [sta::thread_count] scripts/views_check.tcl > $log 2>@1}]} {
  fail "the view session failed, see $log"
}
require $check_dir/view_$name.library
set channel [open $check_dir/view_$name.library]
lassign [string trim [read $channel]] late_library early_library
close $channel

set flat [read_results $check_dir/flat_$name.txt]
set view [read_results $check_dir/view_$name.txt]

# compare
set problems {}
foreach {library expected} [list $late_library uasp_${name}_late $early_library uasp_${name}_early] {
  if {$library ne $expected} {
    lappend problems "the view is library $library, not $expected"
  }
}
if {[llength $unannotated]} {
  lappend problems "[llength $unannotated] loaded drivers have no parasitics in $spef (first [lindex $unannotated 0])"
}
foreach kind {port clock} {
  foreach key [dict keys [dict get $view $kind]] {
    if {![dict exists $flat $kind $key]} {
      lappend problems "$kind $key is in the view only"
    }
  }
}

set rows {}
set timed 0
proc compare {item check flat_value view_value} {
  if {$flat_value eq "none" || $view_value eq "none"} {
    lappend ::problems "$item has $check $flat_value flat and $view_value in the view"
    return
  }
  incr ::timed
  set difference [expr {$view_value - $flat_value}]
  lappend ::rows [list $item $check $flat_value $view_value $difference]
  if {abs($difference) > $::tolerance_ps} {
    lappend ::problems [format "%s %s differs by %.2f ps (flat %s, view %s)" $item $check $difference $flat_value $view_value]
  }
}

# A port check that neither side times passes only where the block has nothing to time there: the port
# is held constant, the input drives nothing, or a false path of that side starts at the input or ends
# at the output. Anything else, such as a register that lost its clock, fails.
proc untimed_reason {name direction side} {
  set port [get_ports $name]
  set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
  if {$value in {0 1}} {
    return "held at $value"
  }
  if {$direction eq "input" && ![llength [port_loads $port]]} {
    return "drives nothing"
  }
  set role [expr {$direction eq "input" ? "-from" : "-to"}]
  if {[dict exists $::port_false_paths $role $name $side]} {
    return "false path $role the port"
  }
  return ""
}

proc port_loads {port} {
  set port_pin [sta::get_port_pin $port]
  set loads {}
  set pins [$port_pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {$other ne $port_pin && [$other is_load]} {
      lappend loads $other
    }
  }
  $pins finish
  return $loads
}

# the first path end that the port reaches without a check, such as a register without a clock
proc unconstrained_end {name direction side} {
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach end [find_timing_paths $option [get_ports $name] -path_delay $side -unconstrained -group_path_count 1 -endpoint_path_count 1] {
    if {[$end is_unconstrained]} {
      return " (unconstrained path from [get_full_name [[[$end path] start_path] pin]] to [get_full_name [$end pin]])"
    }
  }
  return ""
}

set untimed {}
dict for {port record} [dict get $flat port] {
  if {![dict exists $view port $port]} {
    lappend problems "port $port is in the block only"
    continue
  }
  lassign $record direction flat_setup flat_hold
  lassign [dict get $view port $port] view_direction view_setup view_hold
  if {$view_direction ne $direction} {
    lappend problems "port $port is $direction in the block and $view_direction in the view"
    continue
  }
  foreach {check path_side flat_value view_value} [list setup max $flat_setup $view_setup hold min $flat_hold $view_hold] {
    if {$flat_value eq "none" && $view_value eq "none"} {
      set reason [untimed_reason $port $direction $path_side]
      if {$reason eq ""} {
        lappend problems "port $port has no $check path flat or in the view, and no constant, open input or false path explains it[unconstrained_end $port $direction $path_side]"
      } else {
        lappend untimed [list $port $check $reason]
      }
      continue
    }
    compare $port $check $flat_value $view_value
  }
}
if {$timed == 0} {
  lappend problems "no port has a timed path"
}

# insertion delay: the view's clock arcs at the top, and the numbers in the top's SDC
dict for {clock edges} [dict get $flat clock] {
  dict for {edge times} $edges {
    if {![dict exists $view clock $clock $edge]} {
      lappend problems "clock $clock has no $edge latency through the view"
      continue
    }
    lassign $times flat_latest flat_earliest
    lassign [dict get $view clock $clock $edge] view_latest view_earliest
    compare "clock $clock $edge" latest $flat_latest $view_latest
    compare "clock $clock $edge" earliest $flat_earliest $view_earliest
  }
}
set sdc_numbers [dict get $view sdc]
foreach clock [dict keys [dict get $flat clock]] {
  foreach key {latest earliest} {
    if {![dict exists $sdc_numbers $clock,$key]} {
      lappend problems "$view_sdc gives no $key insertion delay for $clock"
    }
  }
}
dict for {key value} $sdc_numbers {
  if {![dict exists $flat sdc $key]} {
    lappend problems "$view_sdc names uasp_insertion($key), which the block does not have"
    continue
  }
  compare "sdc $key" insertion [dict get $flat sdc $key] $value
}

# report: worst of each class, of each group, then every item
proc class_of {item direction} {
  regsub {\[[0-9]+\]$} $item {} base
  switch -glob -- $base {
    "clock *" { return "clock arcs" }
    "sdc *" { return "SDC insertion" }
    rst_* - scan_enable { return "resets and scan_enable" }
    scan_in - scan_out { return $base }
    emu_* { return "emulator link ${direction}s" }
    default { return "${direction}s" }
  }
}

set directions {}
dict for {port record} [dict get $flat port] {
  dict set directions $port [lindex $record 0]
}
set worst {}
set counts {}
foreach row $rows {
  lassign $row item check flat_value view_value difference
  set direction [expr {[dict exists $directions $item] ? [dict get $directions $item] : ""}]
  regsub {\[[0-9]+\]$} $item {} base
  foreach key [list [list class [class_of $item $direction] $check] [list group $base $check]] {
    dict incr counts $key
    if {![dict exists $worst $key] || abs($difference) > abs([lindex [dict get $worst $key] 4])} {
      dict set worst $key $row
    }
  }
}

set report $check_dir/views_check_$name.rpt
set channel [open $report w]
puts $channel "views check, $mode mode, $corner corner: flat $layout with $mode_sdc and $spef"
puts $channel "view $view_late and $view_early ($late_library, $early_library) with $view_sdc"
puts $channel "slacks and latencies in ps; difference is view less flat; tolerance $tolerance_ps ps"
foreach level {class group} {
  puts $channel ""
  puts $channel [format "%-26s %-9s %5s %9s  %s" $level check items worst_diff at]
  foreach key [lsort -dictionary [dict keys $worst]] {
    if {[lindex $key 0] ne $level} continue
    lassign [dict get $worst $key] item check flat_value view_value difference
    puts $channel [format "%-26s %-9s %5d %9.2f  %s" [lindex $key 1] $check [dict get $counts $key] $difference $item]
  }
}
puts $channel "\nitems\n"
puts $channel [format "%-28s %-9s %10s %10s %9s" item check flat view diff]
foreach row [lsort -dictionary -index 0 $rows] {
  puts $channel [format "%-28s %-9s %10.2f %10.2f %9.2f" {*}$row]
}
puts $channel "\nport checks that the block does not time\n"
foreach row [lsort -dictionary -index 0 $untimed] {
  puts $channel [format "%-28s %-9s %s" {*}$row]
}
puts $channel "\n[llength $problems] problems"
foreach problem $problems {
  puts $channel "  $problem"
}
close $channel

set channel [open $report]
set lines [split [read $channel] \n]
close $channel
puts [join [lrange $lines 0 [expr {[lsearch $lines "group *"] - 1}]] \n]
foreach problem [lrange $problems 0 19] {
  puts "  $problem"
}
if {[llength $problems]} {
  fail "[llength $problems] problems, see $report"
}
puts "VIEWS CHECK PASS ($mode, $corner): $timed checks within $tolerance_ps ps, [llength $untimed] port checks untimed in the block, see $report"
