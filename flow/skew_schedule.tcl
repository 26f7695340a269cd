set schedule_file flow/skew_schedule.csv

proc read_schedule {} {
  set rows {}
  set file [open $::schedule_file]
  gets $file
  while {[gets $file line] >= 0} {
    if {[string trim $line] eq ""} {
      continue
    }
    lassign [split $line ,] group clocks sinks offset paid_by
    if {![string is double -strict $offset] || $sinks eq ""} {
      close $file
      error "skew schedule: cannot read the line '$line'"
    }
    lappend rows [dict create group $group clocks $clocks sinks $sinks offset $offset paid_by $paid_by]
  }
  close $file
  return $rows
}

proc odb_microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# latest rising arrival at a pin over the loaded corners, in ps
proc pin_arrival {name} {
  set pin [get_pins $name]
  set vertex [lindex [$pin vertices] end]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    find_timing_paths -path_delay max -group_path_count 1
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  }
  if {$path eq "NULL"} {
    error "no arrival at $name"
  }
  return [expr {[$path arrival] * 1e12}]
}

proc sink_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# mean arrival at the flops of a clock, with the registers behind clock gates included
proc flop_mean {clock} {
  find_timing_paths -path_delay max -group_path_count 1
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[string match "fake*" [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set total [expr {$total + [pin_arrival [get_full_name $pin]]}]
    incr count
  }
  return [expr {$total / $count}]
}

# the buffered nets of a clock's tree, gated branches left out
proc tree_nets {root} {
  set nets {}
  set todo [list $root]
  while {[llength $todo] > 0} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match "BUF*" [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend todo [$output getNet]
        }
      }
    }
  }
  return $nets
}

# levels below the clock port, counted in buffers; the port's own net is level 0
proc tree_level {net} {
  set level 0
  set driver [net_driver $net]
  while {$driver ne "" && [string match "BUF*" [[[$driver getInst] getMaster] getName]]} {
    incr level
    set driver [net_driver [driver_input_net [$driver getInst]]]
  }
  return $level
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc scheduled_offset {rows name} {
  foreach row $rows {
    foreach pattern [dict get $row sinks] {
      if {[string match $pattern $name]} {
        return [dict get $row offset]
      }
    }
  }
  error "skew schedule: no row for the clock pin $name"
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [$box xMin]
    set y [$box yMin]
  }
  return [list $x $y]
}

# The leaf buffers of a tree are the buffers whose output net reaches a register or a macro.
proc leaf_buffers {root} {
  set leaves {}
  foreach net [tree_nets $root] {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match "BUF*" [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && ![string match "BUF*" [[[$load getInst] getMaster] getName]]} {
        lappend leaves [$driver getInst]
        break
      }
    }
  }
  return $leaves
}

proc driver_input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# A macro clock pin with an early offset is joined two levels above the leaf buffer nearest to it,
# unless that is within the trunk's first levels, and one with no offset to that leaf buffer's output.
# Pins that still arrive early get delay buffers on their own branch. Pins were not moved further up
# when late, because the added load on upper nets slowed whole branches.
proc apply_macro_taps {macro_clocks} {
  set block [ord::get_db_block]
  set rows [read_schedule]
  set leaves {}
  set branches {}
  foreach entry $macro_clocks {
    lassign $entry iterm root_name
    set name [sink_name $iterm]
    set offset [scheduled_offset $rows $name]
    if {![dict exists $leaves $root_name]} {
      dict set leaves $root_name [leaf_buffers [$block findNet $root_name]]
    }
    lassign [iterm_xy $iterm] pin_x pin_y
    set nearest ""
    set nearest_distance 1e12
    foreach buffer [dict get $leaves $root_name] {
      set location [$buffer getLocation]
      set distance [expr {abs([lindex $location 0] - $pin_x) + abs([lindex $location 1] - $pin_y)}]
      if {$distance < $nearest_distance} {
        set nearest_distance $distance
        set nearest $buffer
      }
    }
    if {$nearest eq ""} {
      error "skew schedule: no leaf buffer for $name on $root_name"
    }
    if {$offset < 0} {
      set net [driver_input_net $nearest]
      set parent [net_driver $net]
      if {$parent ne "" && [tree_level [driver_input_net [$parent getInst]]] >= $::tap_lowest_level} {
        set net [driver_input_net [$parent getInst]]
      }
    } else {
      set net [$nearest findITerm Y]
      set net [$net getNet]
    }
    $iterm connect $net
    if {$offset < 0} {
      lappend branches [list $iterm $net]
    }
  }

  # Each early pin hangs on a buffer of its own beside the tap's driver, so that its wire and pin
  # load stay off the tree net above.
  estimate_parasitics -placement
  foreach branch $branches {
    lassign $branch iterm net
    set name [sink_name $iterm]
    set location [[[net_driver $net] getInst] getLocation]
    set label [string map {/ _ . _ \\ {} [ {} ] {}} $name]
    insert_buffer -buffer_cell $::tap_buffer -load_pins [get_pins $name] \
      -location [list [odb_microns [lindex $location 0]] [odb_microns [lindex $location 1]]] \
      -buffer_name "tap_$label" -net_name "tap_$label"
  }
  estimate_parasitics -placement

  # early pins get delay buffers on their own branch
  for {set step 0} {$step < $::tap_delay_steps} {incr step} {
    find_timing_paths -path_delay max -group_path_count 1
    set means {}
    set early {}
    foreach entry $macro_clocks {
      lassign $entry iterm root_name
      set name [sink_name $iterm]
      if {![dict exists $means $root_name]} {
        dict set means $root_name [flop_mean [get_clocks $root_name]]
      }
      set error [expr {[pin_arrival $name] - [dict get $means $root_name] - [scheduled_offset $rows $name]}]
      if {$error < -$::schedule_tolerance_ps / 2.0} {
        lappend early $name
      }
    }
    puts "skew schedule: step $step, [llength $early] macro clock pins early"
    if {[llength $early] == 0} {
      break
    }
    foreach name $early {
      set label [string map {/ _ . _ \\ {} [ {} ] {}} $name]
      insert_buffer -buffer_cell $::delay_cell -load_pins [get_pins $name] \
        -buffer_name "skew_${label}_$step" -net_name "skew_${label}_$step"
    }
    estimate_parasitics -placement
  }
  foreach entry $macro_clocks {
    lassign $entry iterm root_name
    puts [format "%s on %s" [sink_name $iterm] [[$iterm getNet] getName]]
  }
}

# Late sinks get delay buffers on their own leaf net, one buffer for each step of the offset.
proc apply_leaf_offsets {} {
  foreach row [read_schedule] {
    set offset [dict get $row offset]
    if {$offset <= 0} {
      continue
    }
    set pins {}
    foreach pattern [dict get $row sinks] {
      foreach pin [get_pins -quiet $pattern] {
        lappend pins $pin
      }
    }
    if {[llength $pins] == 0} {
      error "skew schedule: group [dict get $row group] matches no pin"
    }
    set steps [expr {max(1, round($offset / $::delay_step_ps))}]
    for {set step 0} {$step < $steps} {incr step} {
      insert_buffer -buffer_cell $::delay_cell -load_pins $pins \
        -buffer_name "skew_[dict get $row group]_$step" -net_name "skew_[dict get $row group]_$step"
    }
  }
}

# measured offsets against the schedule
proc report_schedule {report} {
  set rows [read_schedule]
  set file [open $report w]
  set misses 0
  set means {}
  foreach row $rows {
    foreach clock [dict get $row clocks] {
      if {![dict exists $means $clock]} {
        dict set means $clock [flop_mean [get_clocks $clock]]
      }
    }
  }
  dict for {clock mean} $means {
    puts $file [format "mean %-11s %8.1f ps" $clock $mean]
  }
  foreach row $rows {
    foreach pattern [dict get $row sinks] {
      set pins [get_pins -quiet $pattern]
      if {[llength $pins] == 0} {
        close $file
        error "skew schedule: $pattern matches no pin"
      }
      foreach pin $pins {
        set clock [get_name [lindex [get_property $pin clocks] 0]]
        set measured [expr {[pin_arrival [get_full_name $pin]] - [dict get $means $clock]}]
        set error [expr {$measured - [dict get $row offset]}]
        set verdict ok
        if {abs($error) > $::schedule_tolerance_ps || abs($measured) > $::offset_limit_ps} {
          set verdict MISS
          incr misses
        }
        puts $file [format "%-16s %-60s scheduled %6.1f measured %6.1f ps  %s" \
          [dict get $row group] [get_full_name $pin] [dict get $row offset] $measured $verdict]
      }
    }
  }
  puts $file "misses $misses"
  close $file
  puts "skew schedule: $misses sinks outside $::schedule_tolerance_ps ps of their offset (see $report)"
  return $misses
}
