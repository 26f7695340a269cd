source flow/settings.tcl
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
if {$corner ni {slow fast}} {
  puts "VIEWS CHECK FAIL: CORNER must be slow or fast, not '$corner'"
  exit 1
}
set process [dict get {slow SS fast FF} $corner]
set side [expr {[info exists ::env(VIEWS_CHECK_SIDE)] ? $::env(VIEWS_CHECK_SIDE) : "flat"}]
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "$build_dir/views"}]
set view_lib [expr {[info exists ::env(VIEW_LIB)] ? $::env(VIEW_LIB) : "$views/uasp_$corner.lib"}]
set view_lef $views/uasp.lef
set spef $views/uasp_$corner.spef
set layout [expr {[info exists ::env(LAYOUT)] ? $::env(LAYOUT) : "$build_dir/final/uasp.odb"}]
set check_dir $build_dir/views_check
set top_netlist $check_dir/uasp_top_$corner.v
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
file mkdir $check_dir

# A difference above this fails. The view's arcs are tables of output load alone, so the block's
# input and clock pins are timed at the slew the model was written with, not at the slew of the top's
# driving cell, and an output load of about 10 fF (set_load and the pin's own capacitance) is
# interpolated between the 5.76 and 11.52 fF points. Both stay within a few ps. The bound is half the
# flow's hold margin, so that a view error large enough to use up that margin at the top is caught.
set tolerance_ps [expr {$hold_margin / 2.0}]

proc fail {message} {
  puts "VIEWS CHECK FAIL ($::corner, $::side): $message"
  exit 1
}

proc require {args} {
  foreach path $args {
    if {![file exists $path]} {
      fail "missing file $path"
    }
  }
}

proc read_corner_libs {} {
  global platform_dir lib_dir process macro_masters
  source $platform_dir/liberty_suppressions.tcl
  suppress_message STA 1111
  foreach vt {LVT RVT SLVT} {
    foreach {group version} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_$version
    }
  }
  foreach macro $macro_masters {
    read_liberty $lib_dir/$macro.lib
  }
}

proc ps {seconds} {
  return [format %.2f [expr {$seconds * 1e12}]]
}

# Worst slack of the port's paths at one side (max or min), with the time that its budget is
# referenced to: the arrival at the input port, or the capture clock latency at an output.
proc port_slack {port direction side} {
  if {$direction eq "input"} {
    set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1]
  } else {
    set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1]
  }
  set worst {}
  foreach end $ends {
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  if {$worst eq ""} {
    return {none none}
  }
  set reference [expr {$direction eq "input" ? [[[$worst path] start_path] arrival] : [$worst target_clk_delay]}]
  return [list [ps [$worst slack]] [ps $reference]]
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

# port direction setup setup_reference hold hold_reference, one port a line
proc write_slacks {path ports} {
  set clocks [clock_ports]
  set channel [open $path w]
  set count 0
  set named {}
  foreach port $ports {
    lappend named [list [get_full_name $port] $port]
  }
  foreach pair [lsort -dictionary -index 0 $named] {
    lassign $pair name port
    set direction [get_property $port direction]
    if {$name in $clocks} {
      puts $channel "$name clock none none none none"
      continue
    }
    puts $channel [join [list $name $direction {*}[port_slack $port $direction max] {*}[port_slack $port $direction min]]]
    incr count
  }
  puts $channel "end $count"
  close $channel
}

proc read_slacks {path} {
  if {![file exists $path]} {
    fail "missing slack table $path"
  }
  set channel [open $path]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  set table {}
  set ended 0
  foreach line $lines {
    set fields [split $line " "]
    if {[regexp {^end (\d+)$} $line]} {
      set ended 1
    } elseif {[llength $fields] == 6 && [lindex $fields 1] in {input output clock}
              && [llength [lsearch -all -not -regexp [lrange $fields 2 end] {^(none|-?[0-9]+\.[0-9]+)$}]] == 0} {
      dict set table [lindex $fields 0] [lrange $fields 1 end]
    } else {
      fail "unparsed line in $path: '$line'"
    }
  }
  if {!$ended} {
    fail "$path ends early"
  }
  return $table
}

# view: one instance of the block at a top of its own
if {$side eq "view"} {
  require $tech_lef $view_lef $view_lib $top_netlist $func_sdc
  read_corner_libs
  read_liberty $view_lib
  read_lef $tech_lef
  read_lef $view_lef
  read_verilog $top_netlist
  link_design uasp_top
  set cell [get_cells u_uasp]
  set library [get_name [get_property [get_property $cell liberty_cell] library]]
  set ::clock_tree_built 1
  read_sdc $func_sdc
  set channel [open $check_dir/view_$corner.library w]
  puts $channel $library
  close $channel
  write_slacks $check_dir/view_$corner.txt [get_ports *]
  exit 0
}

# flat: the routed block on the views' own parasitics
require $layout $spef $func_sdc $tech_lef $view_lef $view_lib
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
set ::clock_tree_built 1
read_sdc $func_sdc
read_spef $spef

# A net that drives loads without parasitics means the SPEF is of another netlist.
set annotation $check_dir/annotation_$corner.rpt
report_parasitic_annotation -report_unannotated > $annotation
set unannotated {}
set channel [open $annotation]
foreach line [split [read $channel] \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq "" && [get_ports -quiet $name] ne ""} {
    set pin [sta::get_port_pin [get_ports $name]]
  }
  if {$pin eq ""} {
    fail "unparsed line in $annotation: '$line'"
  }
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {$other ne $pin && [$other is_load]} {
      lappend unannotated $name
      break
    }
  }
  $pins finish
}
close $channel

# top netlist, ports of the same names as the block's
set ports {}
set buses {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$direction in {power ground}} continue
  if {$direction ni {input output}} {
    fail "port $name is $direction"
  }
  lappend ports $port
  if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base bit]} {
    dict lappend buses $base $bit
    dict set directions $base $direction
  } else {
    dict set buses $name {}
    dict set directions $name $direction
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

write_slacks $check_dir/flat_$corner.txt $ports

set log $check_dir/view_$corner.log
set ::env(VIEWS_CHECK_SIDE) view
file delete $check_dir/view_$corner.txt $check_dir/view_$corner.library
if {[catch {exec openroad -no_init -exit -threads [sta::thread_count] scripts/views_check.tcl > $log 2>@1}]} {
  fail "the view session failed, see $log"
}
require $check_dir/view_$corner.library
set channel [open $check_dir/view_$corner.library]
set view_library [string trim [read $channel]]
close $channel

set flat [read_slacks $check_dir/flat_$corner.txt]
set view [read_slacks $check_dir/view_$corner.txt]

# compare
set problems {}
if {$view_library ne "uasp_$corner"} {
  lappend problems "the view is library $view_library, not uasp_$corner"
}
if {[llength $unannotated]} {
  lappend problems "[llength $unannotated] loaded drivers have no parasitics in $spef (first [lindex $unannotated 0])"
}
foreach name [dict keys $view] {
  if {![dict exists $flat $name]} {
    lappend problems "port $name is in the view only"
  }
}

# The usb and apb budgets are referenced to the register nearest the mean clock arrival (at_mean_arrival),
# which the view does not contain, so at the top they start and end at the ideal edge. That reference
# latency is taken out of the difference and reported beside it.
set rows {}
set timed 0
dict for {name record} $flat {
  lassign $record direction
  if {![dict exists $view $name]} {
    lappend problems "port $name is in the block only"
    continue
  }
  if {[lindex [dict get $view $name] 0] ne $direction} {
    lappend problems "port $name is $direction in the block and [lindex [dict get $view $name] 0] in the view"
    continue
  }
  if {$direction eq "clock"} continue
  foreach check {setup hold} index {1 3} {
    lassign [lrange $record $index $index+1] flat_slack flat_reference
    lassign [lrange [dict get $view $name] $index $index+1] view_slack view_reference
    if {$flat_slack eq "none" && $view_slack eq "none"} continue
    if {$flat_slack eq "none" || $view_slack eq "none"} {
      lappend problems "port $name has $check slack $flat_slack flat and $view_slack in the view"
      continue
    }
    incr timed
    set shift [expr {$view_reference - $flat_reference}]
    if {($direction eq "input") == ($check eq "setup")} {
      set shift [expr {-$shift}]
    }
    set difference [expr {$view_slack - $flat_slack - $shift}]
    lappend rows [list $name $check $flat_slack $view_slack $shift $difference]
    if {abs($difference) > $tolerance_ps} {
      lappend problems [format "port %s %s differs by %.2f ps (flat %s, view %s, reference %.2f)" \
        $name $check $difference $flat_slack $view_slack $shift]
    }
  }
}
if {$timed == 0} {
  lappend problems "no port has a timed path"
}

# report: worst of each group, then every port
proc group_of {name} {
  regsub {\[[0-9]+\]$} $name {} base
  return $base
}

set worst {}
set least {}
set counts {}
foreach row $rows {
  lassign $row name check flat_slack view_slack shift difference
  set key [list [group_of $name] $check]
  dict incr counts $key
  if {![dict exists $worst $key] || abs($difference) > abs([lindex [dict get $worst $key] 5])} {
    dict set worst $key $row
  }
  foreach {field value} [list flat $flat_slack view $view_slack] {
    if {![dict exists $least $key $field] || $value < [dict get $least $key $field]} {
      dict set least $key $field $value
    }
  }
}

set report $check_dir/views_check_$corner.rpt
set channel [open $report w]
puts $channel "views check, $corner corner: flat $layout with $spef, view $view_lib ($view_library)"
puts $channel "slacks in ps; difference is view less flat less the reference shift; tolerance $tolerance_ps ps\n"
puts $channel [format "%-18s %-5s %5s %10s %10s %10s %9s  %s" group check ports flat view reference worst_diff at]
foreach key [lsort -dictionary [dict keys $worst]] {
  lassign [dict get $worst $key] name check flat_slack view_slack shift difference
  puts $channel [format "%-18s %-5s %5d %10.2f %10.2f %10.2f %9.2f  %s" {*}$key [dict get $counts $key] \
    [dict get $least $key flat] [dict get $least $key view] $shift $difference $name]
}
puts $channel "\nports\n"
puts $channel [format "%-22s %-5s %10s %10s %10s %9s" port check flat view reference diff]
foreach row [lsort -dictionary -index 0 $rows] {
  puts $channel [format "%-22s %-5s %10.2f %10.2f %10.2f %9.2f" {*}$row]
}
puts $channel "\n[llength $problems] problems"
foreach problem $problems {
  puts $channel "  $problem"
}
close $channel

set channel [open $report]
set lines [split [read $channel] \n]
close $channel
puts [join [lrange $lines 0 [expr {[lsearch $lines ports] - 1}]] \n]
foreach problem [lrange $problems 0 19] {
  puts "  $problem"
}
if {[llength $problems]} {
  fail "[llength $problems] problems, see $report"
}
puts "VIEWS CHECK PASS ($corner): $timed port checks within $tolerance_ps ps, see $report"
