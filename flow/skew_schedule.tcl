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

proc nearest_location {buffers x y} {
  set best_distance 1e12
  set best {}
  foreach buffer $buffers {
    lassign [$buffer getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $bx $by]
    }
  }
  return $best
}

# Macro clock pins with an early offset hang on a branch of their own, and the pins that still
# arrive early get delay buffers ahead of their tap. In run route-8 they were tapped two levels
# above the nearest leaf buffer, where the tap's extra wire slowed the register branch below it
# and two staging macros were left 134 um of leaf wire.
proc apply_macro_taps {macro_clocks} {
  set block [ord::get_db_block]
  set rows [read_schedule]
  set leaves {}
  set early_pins {}
  set level_pins {}
  foreach entry $macro_clocks {
    lassign $entry iterm root_name
    set name [sink_name $iterm]
    if {[scheduled_offset $rows $name] < 0} {
      dict lappend early_pins $root_name $iterm
      continue
    }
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
    # Tapped beside the leaf buffer, the strip-side pins came 15 to 19 ps late on sign-off's
    # parasitics (runs route-15 and route-16), which the ECO cannot mend, since it only takes delay
    # out. A level higher they come early, and the delay loop below brings them to the offset.
    set feed [driver_input_net $nearest]
    set upper [net_driver $feed]
    if {$upper ne "" && [string match "BUF*" [[[$upper getInst] getMaster] getName]] && [driver_input_net [$upper getInst]] ne ""} {
      set feed [driver_input_net [$upper getInst]]
    }
    $iterm connect $feed
    lappend level_pins [list $iterm [dict get $leaves $root_name]]
  }

  # A branch of its own for the early pins: a buffer beside the register tree's first buffer, on
  # the trunk net that feeds it, drives a buffer for each group of pins, which drives a tap
  # buffer at each pin. The tree builder, given this branch with -clk_nets, stopped on CTS-0065,
  # and one buffer driving all taps left the far pins 250 ps late on global-route parasitics.
  set branch_master [[ord::get_db] findMaster $::macro_branch_buffer]
  set group_master [[ord::get_db] findMaster $::macro_group_buffer]
  dict for {root_name pins} $early_pins {
    set registers [$block findNet "${root_name}_regs"]
    if {$registers eq "NULL" || [net_driver $registers] eq ""} {
      error "skew schedule: no register tree input ${root_name}_regs for the macro branch"
    }
    set anchor [[net_driver $registers] getInst]
    set trunk [driver_input_net $anchor]
    set candidates [leaf_buffers [$block findNet $root_name]]
    set buffer [odb::dbInst_create $block $branch_master "clkbuf_macro_$root_name"]
    set branch [odb::dbNet_create $block "clknet_macro_$root_name"]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $trunk
    [$buffer findITerm Y] connect $branch
    lassign [$anchor getLocation] bx by
    $buffer setLocation $bx $by
    $buffer setPlacementStatus PLACED

    # groups: the pin furthest from the branch buffer with its nearest free neighbours
    set free {}
    foreach iterm $pins {
      lappend free [list $iterm {*}[iterm_xy $iterm]]
    }
    set group_index 0
    while {[llength $free] > 0} {
      set far_index 0
      set far_distance -1
      set index 0
      foreach entry $free {
        lassign $entry iterm x y
        set distance [expr {abs($x - $bx) + abs($y - $by)}]
        if {$distance > $far_distance} {
          set far_distance $distance
          set far_index $index
        }
        incr index
      }
      lassign [lindex $free $far_index] seed sx sy
      set ranked {}
      foreach entry $free {
        lassign $entry iterm x y
        lappend ranked [list [expr {abs($x - $sx) + abs($y - $sy)}] $entry]
      }
      set group {}
      foreach item [lrange [lsort -integer -index 0 $ranked] 0 [expr {$::macro_group_size - 1}]] {
        lappend group [lindex $item 1]
      }
      set cx 0
      set cy 0
      foreach entry $group {
        set free [lsearch -all -inline -not -exact $free $entry]
        incr cx [lindex $entry 1]
        incr cy [lindex $entry 2]
      }
      set location [nearest_location $candidates [expr {$cx / [llength $group]}] [expr {$cy / [llength $group]}]]
      set group_buffer [odb::dbInst_create $block $group_master "clkbuf_macro_${root_name}_$group_index"]
      set group_net [odb::dbNet_create $block "clknet_macro_${root_name}_$group_index"]
      $group_net setSigType CLOCK
      # A group buffer far from the branch buffer is reached over repeaters at most
      # macro_leg_um apart, so that the branch's delay lies in cells, which scale with the corner
      # as the register tree does, and not in one long wire, which keeps its delay at the fast
      # corner (runs schedule-corners-1 and tree-exp-3).
      set feed $branch
      lassign $location gx gy
      set distance [expr {abs($gx - $bx) + abs($gy - $by)}]
      set legs [expr {max(1, int(ceil($distance / ($::macro_leg_um * double([$block getDbUnitsPerMicron])))))}]
      for {set leg 1} {$leg < $legs} {incr leg} {
        set fraction [expr {$leg / double($legs)}]
        set spot [legal_spot $candidates [expr {$bx + $fraction * ($gx - $bx)}] [expr {$by + $fraction * ($gy - $by)}]]
        set repeater [clock_inst_at "clkbuf_macro_${root_name}_${group_index}_leg$leg" $::macro_leg_buffer {*}$spot]
        set leg_net [clock_net "clknet_macro_${root_name}_${group_index}_leg$leg"]
        move_input $repeater $feed
        [$repeater findITerm Y] connect $leg_net
        set feed $leg_net
      }
      if {$legs > 1} {
        puts "skew schedule: group $group_index of $root_name reached over [expr {$legs - 1}] repeaters ([format %.0f [expr {$distance / double([$block getDbUnitsPerMicron])}]] um)"
      }
      [$group_buffer findITerm A] connect $feed
      [$group_buffer findITerm Y] connect $group_net
      $group_buffer setLocation {*}$location
      $group_buffer setPlacementStatus PLACED
      foreach entry $group {
        [lindex $entry 0] connect $group_net
      }
      incr group_index
    }
    estimate_parasitics -placement

    foreach iterm $pins {
      lappend level_pins [list $iterm $candidates]
    }
    puts "skew schedule: [llength $pins] early macro clock pins in $group_index groups on clknet_macro_$root_name"
  }

  # Every macro clock pin is driven by a tap buffer beside the leaf buffer nearest to it, where
  # there are rows. A pin with no offset hangs on the net that feeds that leaf buffer's driver.
  estimate_parasitics -placement
  foreach entry $level_pins {
    lassign $entry iterm candidates
    set name [sink_name $iterm]
    set location [nearest_location $candidates {*}[iterm_xy $iterm]]
    set label [string map {/ _ . _ \\ {} [ {} ] {}} $name]
    insert_buffer -buffer_cell $::tap_buffer -load_pins [get_pins $name] \
      -location [list [odb_microns [lindex $location 0]] [odb_microns [lindex $location 1]]] \
      -buffer_name "tap_$label" -net_name "tap_$label"
  }
  estimate_parasitics -placement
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

# Pins that arrive early get delay buffers ahead of their tap, a step at a time, judged on
# global-route parasitics. On placement parasitics the taps had come out within 15 ps of their
# offsets and on global-route parasitics 45 to 107 ps early.
#
# The offsets are judged against the schedule less a bias for each clock: from the tree stage to
# sign-off's extraction of the routed block, the core-side macro pins moved 7 to 39 ps later
# against the register mean, 15.4 ps at the median of 24 (run route-11), and the strip-side ones
# 5 ps earlier to 1 ps later. The bias stays under the median so that the pins err late, which
# the ECO mends by taking delay out (flow/eco.tcl).
#
# The same loop delays the clock gates of a clock whose gated registers arrive early on the mean.
# The core's gates stand among the register tree's leaves (flow/clock_leaves.tcl), so only a gate
# with a light cluster comes early. On a tree of their own, as up to run route-23, the gated
# registers of the scheduler entries and the USB status FIFO came 262 to 305 ps against a mean of
# 315.5 ps at the slow corner (run route-11). Each step puts a delay buffer ahead of the gate's
# clock pin, while the gated registers are more than half a step early: a step took 25 to 27 ps
# there on global-route parasitics, and judged at 7.5 ps the scheduler entries' gates came out up
# to 23 ps late (run tree-exp, try 8).
set gate_delay_threshold_ps 13
# A BUFx2 ahead of an ICGx8DC took 62 ps a step on global-route parasitics, nearly five times the
# threshold, and the delayed gates overshot the mean (run tree-exp-4).
set gate_delay_cell BUFx4f_ASAP7_75t_L
set schedule_bias_ps {clk_core 10}
# Repeaters on the early macro branch, at most this far apart. BUFx16f every 50 um left the far bank
# pairs 30 to 39 ps late at the slow corner, which the delay loop cannot mend; BUFx24 every 80 um left
# them early enough to take delay buffers (run tree-exp-5).
set macro_leg_um 80
set macro_leg_buffer BUFx24_ASAP7_75t_SL
set delayed_gate_clocks {clk_core}

proc schedule_bias {clock} {
  if {[dict exists $::schedule_bias_ps $clock]} {
    return [dict get $::schedule_bias_ps $clock]
  }
  return 0
}

# clock gates of a clock with the register clock pins behind each
proc gated_branches {clock} {
  set branches {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "ICG*" [[$inst getMaster] getName]]} {
      continue
    }
    set clock_pin [get_pins -quiet "[$inst getName]/CLK"]
    if {$clock_pin eq ""} {
      continue
    }
    set names {}
    foreach pin_clock [get_property $clock_pin clocks] {
      lappend names [get_name $pin_clock]
    }
    if {$clock ni $names} {
      continue
    }
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set sinks {}
    foreach net [tree_nets $output] {
      foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        # the tree builder's dummy loads are inverters
        if {[$iterm isInputSignal] && ![string match "BUF*" $master] && ![string match "INV*" $master]} {
          lappend sinks [sink_name $iterm]
        }
      }
    }
    if {[llength $sinks] > 0} {
      lappend branches [list $inst $sinks]
    }
  }
  return $branches
}

proc delay_early_macros {macro_clocks} {
  set rows [read_schedule]
  set gates {}
  foreach clock $::delayed_gate_clocks {
    foreach branch [gated_branches $clock] {
      lappend gates [list $clock {*}$branch]
    }
  }
  puts "skew schedule: [llength $gates] clock gates judged against their clock's mean"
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
      set target [expr {[scheduled_offset $rows $name] - [schedule_bias $root_name]}]
      set error [expr {[pin_arrival $name] - [dict get $means $root_name] - $target}]
      if {$error < -$::schedule_tolerance_ps / 2.0} {
        lappend early $name
      }
    }
    set early_gates {}
    foreach entry $gates {
      lassign $entry clock inst sinks
      if {![dict exists $means $clock]} {
        dict set means $clock [flop_mean [get_clocks $clock]]
      }
      set total 0.0
      foreach sink $sinks {
        set total [expr {$total + [pin_arrival $sink]}]
      }
      set error [expr {$total / [llength $sinks] - [dict get $means $clock]}]
      if {$error < -$::gate_delay_threshold_ps} {
        lappend early_gates $inst
      }
    }
    puts "skew schedule: step $step, [llength $early] macro clock pins and [llength $early_gates] clock gates early"
    if {[llength $early] == 0 && [llength $early_gates] == 0} {
      break
    }
    foreach inst $early_gates {
      set label [string map {/ _ . _ \\ {} [ {} ] {}} [$inst getName]]
      insert_buffer -buffer_cell $::gate_delay_cell -load_pins [get_pins "[$inst getName]/CLK"] \
        -buffer_name "gate_delay_${label}_$step" -net_name "gate_delay_${label}_$step"
    }
    # The delay goes ahead of the pin's tap buffer, which keeps the pin's slew. Driving the macro
    # pin, a delay buffer took 86 ps on global-route parasitics against 20 on placement's.
    foreach name $early {
      set label [string map {/ _ . _ \\ {} [ {} ] {}} $name]
      set tap [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"]]
      insert_buffer -buffer_cell $::delay_cell -load_pins [get_pins [get_full_name $tap]/A] \
        -buffer_name "skew_${label}_$step" -net_name "skew_${label}_$step"
    }
    detailed_placement
    global_route -start_incremental
    global_route -end_incremental
    estimate_parasitics -global_routing
  }
  foreach entry $macro_clocks {
    lassign $entry iterm root_name
    puts [format "%s on %s" [sink_name $iterm] [[$iterm getNet] getName]]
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
