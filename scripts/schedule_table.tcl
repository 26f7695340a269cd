set schedule_run [expr {[info exists ::env(RUN)] && $::env(RUN) ne "" ? $::env(RUN) : "unnamed"}]
source flow/settings.tcl
source flow/skew_schedule.tcl
if {[info exists ::env(SCHEDULE_FILE)] && $::env(SCHEDULE_FILE) ne ""} {
  set schedule_file $::env(SCHEDULE_FILE)
}
set layout [expr {[info exists ::env(LAYOUT)] ? $::env(LAYOUT) : "$build_dir/final/uasp.odb"}]
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "build/signoff/uasp/parasitics"}]
set corner [expr {[info exists ::env(SCHEDULE_CORNER)] ? $::env(SCHEDULE_CORNER) : ""}]
set table_csv $build_dir/views/uasp_schedule.csv
set table_text $build_dir/views/uasp_schedule.txt
set corners {slow fast}
if {[info exists ::env(SCHEDULE_TOLERANCE_PS)] && $::env(SCHEDULE_TOLERANCE_PS) ne ""} {
  set schedule_tolerance_ps $::env(SCHEDULE_TOLERANCE_PS)
}

proc fail {message} {
  puts "SCHEDULE TABLE FAIL: $message"
  exit 1
}

proc require {args} {
  foreach path $args {
    if {![file exists $path]} {
      fail "missing file $path"
    }
  }
}

proc corner_file {corner} {
  return $::build_dir/reports/schedule_table_$corner.txt
}

source flow/register_groups.tcl

# two sessions, then the table
if {$corner eq ""} {
  file delete $table_csv $table_text
  require $layout $parasitics/SS.spef $parasitics/FF.spef $schedule_file
  file mkdir $build_dir/reports $build_dir/views $build_dir/logs
  foreach corner $corners {
    file delete [corner_file $corner]
    set ::env(SCHEDULE_CORNER) $corner
    set log $build_dir/logs/schedule_table_$corner.log
    if {[catch {exec openroad -no_init -exit -threads [sta::thread_count] scripts/schedule_table.tcl > $log 2>@1}]} {
      fail "the $corner session failed, see $log"
    }
  }
  unset ::env(SCHEDULE_CORNER)

  # Each corner file holds mean, sink, stage and part lines and ends with the count of sink lines.
  set means {}
  set sinks {}
  set stages {}
  set parts {}
  set order {}
  foreach corner $corners {
    set path [corner_file $corner]
    require $path
    set channel [open $path]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    set count 0
    set ended 0
    foreach line $lines {
      set fields [split $line \t]
      set number {^-?[0-9]+\.[0-9]$}
      set slack {^(none|-?[0-9]+\.[0-9])$}
      if {[regexp {^end\t([0-9]+)$} $line -> total] && !$ended} {
        if {$total != $count} {
          fail "$path counts $total sinks and holds $count"
        }
        set ended 1
      } elseif {!$ended && [lindex $fields 0] eq "mean" && [llength $fields] == 3
                && [regexp $number [lindex $fields 2]]} {
        dict set means [lindex $fields 1] $corner [lindex $fields 2]
      } elseif {!$ended && [lindex $fields 0] eq "sink" && [llength $fields] == 7
                && [regexp $number [lindex $fields 4]] && [regexp $slack [lindex $fields 5]]
                && [regexp $slack [lindex $fields 6]]} {
        lassign $fields kind group clock name measured setup hold
        if {$corner eq [lindex $corners 0]} {
          lappend order $name
        } elseif {![dict exists $sinks $name]} {
          fail "$name is in the $corner table only"
        }
        dict set sinks $name group $group
        dict set sinks $name clock $clock
        dict set sinks $name $corner [list $measured $setup $hold]
        incr count
      } elseif {!$ended && [lindex $fields 0] eq "stage" && [llength $fields] == 4
                && [regexp $slack [lindex $fields 3]]} {
        dict set stages [lindex $fields 1] [lindex $fields 2] $corner [lindex $fields 3]
      } elseif {!$ended && [lindex $fields 0] eq "part" && [llength $fields] == 11
                && [string is integer -strict [lindex $fields 3]]
                && [llength [lsearch -all -not -regexp [lrange $fields 4 7] $slack]] == 0
                && [llength [lsearch -all -not -regexp [lrange $fields 8 10] $number]] == 0} {
        dict set parts [lindex $fields 1] [lindex $fields 2] $corner [lrange $fields 3 end]
      } else {
        fail "unparsed line in $path: '$line'"
      }
    }
    if {!$ended} {
      fail "$path ends early"
    }
    if {$count == 0} {
      fail "$path holds no sink"
    }
  }
  foreach name $order {
    foreach corner $corners {
      if {![dict exists $sinks $name $corner]} {
        fail "$name is missing from the $corner table"
      }
    }
  }

  # offsets and paying paths of every group
  set offsets {}
  set paid {}
  foreach row [read_schedule] {
    dict set offsets [dict get $row group] [dict get $row offset]
    dict set paid [dict get $row group] [dict get $row paid_by]
  }
  dict for {group spec} $register_groups {
    dict set offsets $group 0
    dict set paid $group [dict get $spec paid_by]
  }
  foreach group [dict keys $offsets] {
    set found 0
    foreach name $order {
      if {[dict get $sinks $name group] eq $group} {
        set found 1
        break
      }
    }
    if {!$found} {
      fail "group $group has no sink"
    }
  }

  proc csv_field {value} {
    if {[string first , $value] >= 0 || [string first \" $value] >= 0} {
      return "\"[string map {\" \"\"} $value]\""
    }
    return $value
  }

  # Setup slack is given at the slow corner and hold slack at the fast one, where each is closed.
  set channel [open $table_csv w]
  puts $channel "# written by scripts/schedule_table.tcl from $layout with $parasitics/SS.spef (slow) and FF.spef (fast), run $::schedule_run"
  puts $channel "sink,group,clock,offset_ps,paid_by,slow_ps,slow_error_ps,fast_ps,fast_error_ps,setup_slack_slow_ps,hold_slack_fast_ps,slow_verdict,fast_verdict"
  set misses {}
  set summary {}
  foreach name $order {
    set group [dict get $sinks $name group]
    set offset [dict get $offsets $group]
    set fields [list $name $group [dict get $sinks $name clock] $offset [dict get $paid $group]]
    set verdicts {}
    foreach corner $corners {
      set measured [lindex [dict get $sinks $name $corner] 0]
      set error [expr {$measured - $offset}]
      lappend fields $measured [format %.1f $error]
      if {abs($error) > $schedule_tolerance_ps || abs($measured) > $offset_limit_ps} {
        lappend verdicts MISS
        dict lappend misses $group,$corner $name
      } else {
        lappend verdicts ok
      }
      dict lappend summary $group,$corner $measured
    }
    dict set sinks $name verdicts $verdicts
    lappend fields [lindex [dict get $sinks $name slow] 1] [lindex [dict get $sinks $name fast] 2] {*}$verdicts
    set line {}
    foreach field $fields {
      lappend line [csv_field $field]
    }
    puts $channel [join $line ,]
  }
  close $channel

  # text table: macro pins one a line, register groups by count and spread
  set channel [open $table_text w]
  puts $channel "written by scripts/schedule_table.tcl from $layout with $parasitics/SS.spef and FF.spef, run $::schedule_run"
  puts $channel "arrivals in ps against the domain's register mean; tolerance $schedule_tolerance_ps ps, offsets within $offset_limit_ps ps"
  puts $channel ""
  foreach clock [lsort [dict keys $means]] {
    puts $channel [format "mean %-11s slow %6.1f   fast %6.1f" $clock [dict get $means $clock slow] [dict get $means $clock fast]]
  }
  puts $channel ""
  puts $channel [format "%-16s %-68s %6s %7s %7s %7s %7s %7s %7s  %s" group sink offset slow error fast error setup hold slow/fast]
  foreach name $order {
    set group [dict get $sinks $name group]
    if {[dict exists $register_groups $group]} {
      continue
    }
    set offset [dict get $offsets $group]
    lassign [dict get $sinks $name slow] slow setup
    lassign [dict get $sinks $name fast] fast - hold
    set verdict [join [dict get $sinks $name verdicts] /]
    puts $channel [format "%-16s %-68s %6.1f %7.1f %7.1f %7.1f %7.1f %7s %7s  %s" $group $name $offset \
      $slow [expr {$slow - $offset}] $fast [expr {$fast - $offset}] $setup $hold $verdict]
  }
  puts $channel ""
  puts $channel [format "%-12s %5s %-6s %8s %7s %7s %6s   %s" group sinks corner earliest mean latest misses \
    "worst slack at the D pins (setup at slow, hold at fast), and of each stage"]
  dict for {group spec} $register_groups {
    foreach corner $corners {
      set values [lsort -real [dict get $summary $group,$corner]]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set missed [expr {[dict exists $misses $group,$corner] ? [llength [dict get $misses $group,$corner]] : 0}]
      set field [expr {$corner eq "slow" ? 1 : 2}]
      set worst ""
      foreach name $order {
        if {[dict get $sinks $name group] ne $group} {
          continue
        }
        set slack [lindex [dict get $sinks $name $corner] $field]
        if {$slack ne "none" && ($worst eq "" || $slack < $worst)} {
          set worst $slack
        }
      }
      set note [expr {$corner eq "slow" ? "setup $worst ps" : "hold $worst ps"}]
      if {$corner eq "slow"} {
        dict for {label by_corner} [dict get $stages $group] {
          append note ", $label [dict get $by_corner slow] ps"
        }
      }
      puts $channel [format "%-12s %5d %-6s %8.1f %7.1f %7.1f %6d   %s" $group [llength $values] $corner \
        [lindex $values 0] $mean [lindex $values end] $missed $note]
    }
    puts $channel "             paid by: [dict get $spec paid_by]"
  }
  puts $channel ""
  puts $channel "parts: worst slack in ps across each part's edge, into it from other registers and out of it, and arrivals"
  puts $channel [format "%-12s %-15s %5s %-6s %8s %8s %8s %8s %8s %7s %7s" group part sinks corner \
    setup_in setup_out hold_in hold_out earliest mean latest]
  dict for {group by_part} $parts {
    dict for {part by_corner} $by_part {
      foreach corner $corners {
        if {![dict exists $by_corner $corner]} {
          fail "part $part of $group was not timed at the $corner corner"
        }
        puts $channel [format "%-12s %-15s %5d %-6s %8s %8s %8s %8s %8.1f %7.1f %7.1f" $group $part {*}[lindex \
          [dict get $by_corner $corner] 0] $corner {*}[lrange [dict get $by_corner $corner] 1 end]]
      }
    }
  }
  puts $channel ""

  # Every group is judged at both corners: each sink within the tolerance of its offset, and each
  # offset and arrival within the limit.
  set failures {}
  foreach corner $corners {
    set total 0
    set counts {}
    foreach group [dict keys $offsets] {
      set offset [dict get $offsets $group]
      if {abs($offset) > $offset_limit_ps} {
        lappend failures "$group offset $offset ps beyond $offset_limit_ps ps"
      }
      if {![dict exists $summary $group,$corner]} {
        lappend failures "$group not measured at the $corner corner"
        continue
      }
      set missed [expr {[dict exists $misses $group,$corner] ? [llength [dict get $misses $group,$corner]] : 0}]
      incr total $missed
      lappend counts "$group $missed"
      if {$missed > 0} {
        set worst 0.0
        foreach name [dict get $misses $group,$corner] {
          set error [expr {[lindex [dict get $sinks $name $corner] 0] - $offset}]
          if {abs($error) > abs($worst)} {
            set worst $error
          }
        }
        lappend failures [format "%s at the %s corner: %d of %d sinks off, worst %+.1f ps" $group $corner $missed \
          [llength [dict get $summary $group,$corner]] $worst]
      }
    }
    puts $channel "$corner corner: $total of [llength $order] sinks outside $schedule_tolerance_ps ps of their offset ([join $counts {, }])"
  }
  close $channel

  set channel [open $table_text]
  puts [read $channel]
  close $channel
  puts "schedule table: [llength $order] sinks in $table_csv and $table_text"
  if {[llength $failures] > 0} {
    foreach failure $failures {
      puts "schedule miss: $failure"
    }
    fail "[llength $failures] group and corner misses at $schedule_tolerance_ps ps"
  }
  puts "SCHEDULE TABLE PASS: [llength $order] sinks in [dict size $offsets] groups within $schedule_tolerance_ps ps of offsets within $offset_limit_ps ps at both corners"
  exit 0
}

# one corner
if {$corner ni $corners} {
  fail "SCHEDULE_CORNER must be slow or fast, not '$corner'"
}
set process [dict get {slow SS fast FF} $corner]
set spef $parasitics/$process.spef
require $layout $spef $func_sdc $schedule_file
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
read_spef $spef
set block [ord::get_db_block]

proc ps_or_none {value} {
  if {$value eq ""} {
    return none
  }
  return [format %.1f $value]
}

# worst slack of the paths to the pins whose capture clock is the given one
proc worst_slack {to side clock {from {}}} {
  set options [list -to $to -path_delay $side -group_path_count 2000 -endpoint_path_count 1]
  if {[llength $from] > 0} {
    lappend options -from $from
  }
  set worst ""
  foreach end [find_timing_paths {*}$options] {
    set capture [get_property $end endpoint_clock]
    if {$capture eq "" || [get_name $capture] ne $clock} {
      continue
    }
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# The database escapes the brackets in these names, and the patterns are matched without them.
proc instances_matching {pattern} {
  set names {}
  foreach inst [$::block getInsts] {
    if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# Macros are timed at every input but their clocks, registers at D alone: their scan inputs are timed
# in this mode too, and a chain from a launch register would set the hold slack.
proc data_pins {names} {
  set pins {}
  foreach name $names {
    set cell [get_cells $name]
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[llength [get_property $pin clocks]] > 0} {
        continue
      }
      if {[get_property $cell ref_name] in $::macro_masters || [get_property $pin lib_pin_name] eq "D"} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

set records {}
set sink_count 0
set means {}
proc mean_of {clock} {
  if {![dict exists $::means $clock]} {
    dict set ::means $clock [flop_mean [get_clocks $clock]]
  }
  return [dict get $::means $clock]
}

# macro groups of the schedule file, with the slack at the inputs that each clock pin times
foreach row [read_schedule] {
  foreach pattern [dict get $row sinks] {
    set pins [get_pins -quiet $pattern]
    if {[llength $pins] == 0} {
      fail "group [dict get $row group]: $pattern matches no pin"
    }
    foreach pin $pins {
      set name [get_full_name $pin]
      set clocks [get_property $pin clocks]
      if {[llength $clocks] != 1} {
        fail "$name has [llength $clocks] clocks"
      }
      set clock [get_name [lindex $clocks 0]]
      set measured [expr {[pin_arrival $name] - [mean_of $clock]}]
      set inputs [data_pins [list [get_full_name [get_cells -of_objects $pin]]]]
      set setup [worst_slack $inputs max $clock]
      set hold [worst_slack $inputs min $clock]
      lappend records [join [list sink [dict get $row group] $clock $name [format %.1f $measured] \
        [ps_or_none $setup] [ps_or_none $hold]] \t]
      incr sink_count
    }
  }
}

# register groups, each register with the slack at its D pin, and the stages of the group as a whole
proc worst_of {ends} {
  set worst ""
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc cells_of {names} {
  set cells {}
  foreach name $names {
    lappend cells [get_cells $name]
  }
  return $cells
}

proc group_registers {spec} {
  if {![dict exists $spec parts]} {
    return [instances_matching [dict get $spec sinks]]
  }
  set names {}
  foreach {part pattern} [dict get $spec parts] {
    lappend names {*}[instances_matching $pattern]
  }
  return [lsort -unique -dictionary $names]
}

# the clock pin and D pin of a register
proc register_pins {name} {
  set clock_pins {}
  set data {}
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    if {[llength [get_property $pin clocks]] > 0} {
      lappend clock_pins $pin
    } elseif {[get_property $pin lib_pin_name] eq "D"} {
      lappend data $pin
    }
  }
  if {[llength $clock_pins] != 1 || [llength $data] != 1} {
    fail "$name has [llength $clock_pins] clock pins and [llength $data] D pins"
  }
  return [list $clock_pins $data]
}

# Worst slack across a part's edge, into its D pins from every other register and input, or out of
# it to every endpoint outside it. Paths within the part do not move with its offset. The path is
# logged, since it is the one that an offset pays.
proc edge_slack {pins side clock from part inside direction} {
  if {$direction eq "into"} {
    set ends [find_timing_paths -from $from -to $pins -path_delay $side -group_path_count 2000 -endpoint_path_count 1]
  } else {
    set ends [find_timing_paths -from $pins -path_delay $side -group_path_count 5000 -endpoint_path_count 1]
  }
  set worst ""
  foreach end $ends {
    set capture [get_property $end endpoint_clock]
    if {$capture eq "" || [get_name $capture] ne $clock} {
      continue
    }
    set endpoint [get_property $end endpoint]
    if {$direction eq "out" && ![$endpoint is_top_level_port]
        && [dict exists $inside [get_full_name [get_cells -of_objects $endpoint]]]} {
      continue
    }
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set path "[get_full_name [get_property $end startpoint]] to [get_full_name $endpoint]"
    }
  }
  if {$worst ne ""} {
    puts [format "part %s %s %s %.1f ps: %s" $part $direction [dict get {max setup min hold} $side] $worst $path]
  }
  return $worst
}

dict for {group spec} $register_groups {
  set clock [dict get $spec clock]
  set names [group_registers $spec]
  if {[llength $names] == 0} {
    fail "group $group matches no register"
  }
  set cells [cells_of $names]
  set inputs [data_pins $names]
  foreach {label kind pattern} [dict get $spec stages] {
    if {$kind eq "into"} {
      set launch [cells_of [instances_matching $pattern]]
      if {[llength $launch] == 0} {
        fail "group $group: no launch register for the stage $label"
      }
      set setup [worst_slack $inputs max $clock $launch]
    } elseif {$kind eq "gates"} {
      set enables {}
      foreach name [instances_matching $pattern] {
        lappend enables {*}[get_pins -of_objects [get_cells $name] -filter "lib_pin_name == ENA"]
      }
      if {[llength $enables] == 0} {
        fail "group $group: no clock gate for the stage $label"
      }
      set setup [worst_slack $enables max $clock $cells]
    } else {
      set setup [worst_of [find_timing_paths -from $cells -path_delay max -group_path_count 2000 -endpoint_path_count 1]]
    }
    if {$setup eq ""} {
      fail "group $group: no timed path $label"
    }
    lappend records [join [list stage $group $label [ps_or_none $setup]] \t]
  }

  # parts: slack into and out of each, and its clock arrivals
  if {[dict exists $spec parts]} {
    foreach {part pattern} [dict get $spec parts] {
      set members [instances_matching $pattern]
      if {[llength $members] == 0} {
        fail "group $group: part $part matches no register"
      }
      set part_cells [cells_of $members]
      set part_inputs [data_pins $members]
      set inside [dict create]
      foreach name $members {
        dict set inside [string map {\\ {}} $name] 1
      }
      set outside [all_inputs]
      foreach cell [all_registers] {
        if {![dict exists $inside [get_full_name $cell]]} {
          lappend outside $cell
        }
      }
      set slacks {}
      foreach side {max min} {
        lappend slacks [edge_slack $part_inputs $side $clock $outside $part $inside into]
        lappend slacks [edge_slack $part_cells $side $clock {} $part $inside out]
      }
      lassign $slacks setup_in setup_out hold_in hold_out
      foreach slack $slacks {
        if {$slack eq ""} {
          fail "group $group: part $part has an untimed side"
        }
      }
      set arrivals {}
      foreach name $members {
        lassign [register_pins $name] clock_pin
        lappend arrivals [expr {[pin_arrival [get_full_name $clock_pin]] - [mean_of $clock]}]
      }
      set arrivals [lsort -real $arrivals]
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      lappend records [join [list part $group $part [llength $members] [ps_or_none $setup_in] [ps_or_none $setup_out] \
        [ps_or_none $hold_in] [ps_or_none $hold_out] [format %.1f [lindex $arrivals 0]] [format %.1f $mean] \
        [format %.1f [lindex $arrivals end]]] \t]
    }
  }

  foreach name $names {
    lassign [register_pins $name] clock_pin data
    set pin_name [get_full_name $clock_pin]
    set measured [expr {[pin_arrival $pin_name] - [mean_of $clock]}]
    set setup [worst_slack $data max $clock]
    set hold [worst_slack $data min $clock]
    lappend records [join [list sink $group $clock $pin_name [format %.1f $measured] \
      [ps_or_none $setup] [ps_or_none $hold]] \t]
    incr sink_count
  }
}

set channel [open [corner_file $corner] w]
dict for {clock mean} $means {
  puts $channel [join [list mean $clock [format %.1f $mean]] \t]
}
foreach record $records {
  puts $channel $record
}
puts $channel "end\t$sink_count"
close $channel
puts "schedule table: $sink_count sinks at the $corner corner in [corner_file $corner]"
