# The ECO's second schedule step, on sign-off's extraction of the routed block with its slow and fast
# corners loaded, after trim_late_macros (flow/eco.tcl) has taken delay buffers out.
#
# Macro clock pins. A pin that trim_late_macros left late with no delay buffer ahead of its tap keeps
# its tap, and the tap may take its clock from the net ahead of the buffer that fed it, for a far pin
# the last leg of the early branch, and may be sized up (eco_tap_sizes): each size is timed once
# swapped, alone and with the tap a level higher. On run release-6 eight far macro pins came 23.0 to
# 29.8 ps late at the slow corner (34 to 37 at the fast one) with no delay buffer, and on run
# release-5 their far path was five stages, the group buffer (44 ps) and the tap (41 ps) the last two
# (run sched-branch). A pin that trim_late_macros took delay buffers from, which that step judged at
# the slow corner alone, is judged again at both and may take a larger tap. A pin with a delay
# buffer that is early at a corner may take one more buffer, an SLVT cell chosen by its own timed
# delay (eco_corner_delay_cells).
#
# Register groups. Early registers take delay on their leaf: a leaf driver whose registers of a
# scheduled group come early gets a delay buffer ahead of its clock input, which keeps the
# registers' slew, as the tree stage does for late offsets (flow/skew_schedule.tcl). On run
# release-6, 72 of the crossbar's 128 write-port data registers came 15.1 to 20.6 ps early at the
# slow corner. Late registers are left as they are (see below).
#
# Each edit is judged on the arrivals that these parasitics give at both corners: the gain of a
# level is the delay from the higher net to the lower one, less eco_lift_wire_ps and, for a tap,
# eco_lift_ps_per_um of its distance from the buffer that it leaves, for the longer wire and load
# that the higher net then drives; a size or an added buffer is timed once it is in; a delay buffer
# on a leaf is planned at delay_step_ps at the slow corner and at the ratio of the domain means at
# the fast one, and kept on its own delay once it is in. A register group's edit is made only where
# it leaves fewer of the scheduled sinks on that net outside schedule_tolerance_ps of their offset,
# at the two corners counted together, and no sink of the net later than the domain's latest
# register or earlier than its earliest; a macro pin's edit where better_change finds it better.
# Hold endpoints on a sink that an edit moved have their listed slack moved by the edit's
# fast-corner change (eco_hold_shift, read by the hold step in flow/eco.tcl).
source flow/register_groups.tcl
set eco_lift_wire_ps {slow 3.0 fast 2.0}
set eco_lift_ps_per_um 0.1
set eco_hold_shift [dict create]
set eco_corner_delay_cells {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
set eco_corner_delays 0
set eco_tap_sizes {BUFx8_ASAP7_75t_SL {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}}
set eco_tap_size_gain_ps 2.0
set eco_tap_sized 0
# A macro pin's edit counts a corner within the tolerance only where its estimate lies
# eco_schedule_guard_ps inside it. On run release-11 the estimates of the taps moved a level higher
# were off by -5 to +22 ps at the slow corner: the emulator receive FIFO's read clock, estimated
# 13.8 ps early, came 18.7 ps early.
set eco_schedule_guard_ps 0
# Late registers of a scheduled group on a clock gate's net, half of the net's registers or fewer,
# take a clone of the gate beside them (eco_late_gate_clones 1). On run release-11 six of the 21
# registers of scheduler entry 4's fifth gate came 27.5 to 29.1 ps after the domain's mean at the
# slow corner, with 6.6 ps of wire from the gate and 48.7 ps of slew at their clock pins.
set eco_late_gate_clones 0
set eco_late_gate_cloned 0

# earliest rising arrival at a pin over the loaded corners (the fast corner's), in ps
proc pin_arrival_min {name} {
  set pin [get_pins $name]
  set vertex [lindex [$pin vertices] end]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise min]
  if {$path eq "NULL"} {
    find_timing_paths -path_delay min -group_path_count 1
    set path [sta::vertex_worst_arrival_path_rf $vertex rise min]
  }
  if {$path eq "NULL"} {
    error "ECO schedule: no early arrival at $name"
  }
  return [expr {[$path arrival] * 1e12}]
}

# names without the database's escapes, as keys
proc plain_name {name} {
  return [string map {\\ {}} $name]
}

# the output net of a leaf driver: a clock gate's GCLK or a buffer's Y
proc driver_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc arrivals_of {name} {
  return [dict create slow [pin_arrival $name] fast [pin_arrival_min $name]]
}

# A swapped master changes delays that the arrivals read above keep until the search runs again: in
# a dry run on run release-7's routed database, larger taps read +0.0 ps at both corners without it.
proc retime {} {
  find_timing_paths -path_delay max -group_path_count 1
  find_timing_paths -path_delay min -group_path_count 1
}

# whether a change is better than the best so far for one sink's error: fewer misses at the two
# corners, or as many with the worst error eco_tap_size_gain_ps smaller; in either case no corner
# that was within the tolerance before the step goes outside it.
proc better_change {error change best_misses best_worst} {
  set misses 0
  set worst 0.0
  foreach corner {slow fast} {
    set before [dict get $error $corner]
    set after [expr {$before + [dict get $change $corner]}]
    if {abs($after) > $::schedule_tolerance_ps - $::eco_schedule_guard_ps} {
      if {abs($before) <= $::schedule_tolerance_ps} {
        return [list 0 $best_misses $best_worst]
      }
      incr misses
    }
    set worst [expr {max($worst, abs($after))}]
  }
  set better [expr {$misses < $best_misses || ($misses == $best_misses && $worst < $best_worst - $::eco_tap_size_gain_ps)}]
  return [list $better $misses $worst]
}

# register clock pins of a clock, fast and slow arrivals, with the domain's mean, earliest and latest
proc domain_arrivals {clock} {
  find_timing_paths -path_delay max -group_path_count 1
  find_timing_paths -path_delay min -group_path_count 1
  set pins [dict create]
  set stats [dict create]
  foreach corner {slow fast} {
    dict set stats $corner [dict create total 0.0 min 1e9 max -1e9]
  }
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[string match "fake*" [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set name [get_full_name $pin]
    set arrivals [arrivals_of $name]
    dict set pins [plain_name $name] $arrivals
    foreach corner {slow fast} {
      set value [dict get $arrivals $corner]
      dict with stats $corner {
        set total [expr {$total + $value}]
        set min [expr {min($min, $value)}]
        set max [expr {max($max, $value)}]
      }
    }
  }
  set count [dict size $pins]
  if {$count == 0} {
    error "ECO schedule: no register of $clock"
  }
  foreach corner {slow fast} {
    dict set stats $corner mean [expr {[dict get $stats $corner total] / $count}]
  }
  return [list $pins $stats]
}

# sinks outside the tolerance, at both corners, for errors shifted by a change
proc misses_after {errors change} {
  set misses 0
  foreach error $errors {
    foreach corner {slow fast} {
      if {abs([dict get $error $corner] + [dict get $change $corner]) > $::schedule_tolerance_ps} {
        incr misses
      }
    }
  }
  return $misses
}

# the clock input of a leaf driver: a clock gate's CLK or a buffer's A
proc clock_input {inst} {
  foreach name {CLK A} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

# the change of hold slack at the inputs of an instance whose clock moved
proc note_hold_shift {inst_name slack_change} {
  set key [plain_name $inst_name]
  set previous [expr {[dict exists $::eco_hold_shift $key] ? [dict get $::eco_hold_shift $key] : 0.0}]
  dict set ::eco_hold_shift $key [expr {$previous + $slack_change}]
}

# Larger taps for a macro clock pin, each timed once swapped (the nets keep their parasitics): a
# list of {master change} with the tap's own master and no change first. The tap keeps its master.
proc tap_size_options {tap name} {
  set tap_master [$tap getMaster]
  set at_pin [arrivals_of $name]
  set sizes [list [dict create master $tap_master change {slow 0 fast 0}]]
  set size_names [expr {[dict exists $::eco_tap_sizes [$tap_master getName]] ? [dict get $::eco_tap_sizes [$tap_master getName]] : {}}]
  foreach size_name $size_names {
    set size [[ord::get_db] findMaster $size_name]
    if {$size eq "NULL"} {
      error "ECO schedule: no master $size_name"
    }
    $tap swapMaster $size
    retime
    set now [arrivals_of $name]
    lappend sizes [dict create master $size change [dict create \
      slow [expr {[dict get $now slow] - [dict get $at_pin slow]}] fast [expr {[dict get $now fast] - [dict get $at_pin fast]}]]]
  }
  $tap swapMaster $tap_master
  retime
  return $sizes
}

proc size_notes {sizes} {
  set notes {}
  foreach option [lrange $sizes 1 end] {
    lappend notes [format "%s %+.1f / %+.1f" [[dict get $option master] getName] [dict get $option change slow] [dict get $option change fast]]
  }
  return [join $notes ", "]
}

proc schedule_eco {untrimmed_pins} {
  set block [ord::get_db_block]
  set rows [read_schedule]
  set lifted_taps 0
  set trimmed_delays 0
  set delayed_drivers 0

  # macro clock pins
  set macro_edits {}
  set feeders {}
  lassign [domain_arrivals clk_core] core_pins core_stats
  set means [dict create clk_core [dict create slow [dict get $core_stats slow mean] fast [dict get $core_stats fast mean]]]
  foreach name $untrimmed_pins {
    set pin [get_pins $name]
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    if {![dict exists $means $clock]} {
      lassign [domain_arrivals $clock] other_pins other_stats
      dict set means $clock [dict create slow [dict get $other_stats slow mean] fast [dict get $other_stats fast mean]]
    }
    set offset [scheduled_offset $rows $name]
    set iterm [sta::sta_to_db_pin $pin]
    set tap_net [$iterm getNet]
    set tap [[net_driver $tap_net] getInst]
    if {![string match "tap_*" [$tap getName]] || [llength [$tap_net getITerms]] != 2} {
      continue
    }
    set feed [driver_input_net $tap]
    set feeder [net_driver $feed]
    if {$feeder eq ""} {
      continue
    }
    # A pin that trim_late_macros left with a delay buffer, judged there at the slow corner only,
    # loses one where that leaves it within the tolerance at more corners, on the buffer's own delay.
    if {[string match "skew_*" [[$feeder getInst] getName]]} {
      set delay [$feeder getInst]
      set upstream [driver_input_net $delay]
      set at_pin [arrivals_of $name]
      set at_tap [arrivals_of "[$tap getName]/A"]
      set at_delay [arrivals_of "[$delay getName]/A"]
      set error [dict create]
      set change [dict create]
      foreach corner {slow fast} {
        dict set error $corner [expr {[dict get $at_pin $corner] - [dict get $means $clock $corner] - $offset}]
        dict set change $corner [expr {[dict get $at_delay $corner] - [dict get $at_tap $corner]}]
      }
      set verdict kept
      set before [misses_after [list $error] {slow 0 fast 0}]
      if {$upstream ne "" && [misses_after [list $error] $change] < $before} {
        lappend macro_edits [list drop_delay [$tap getName] [$upstream getName] [$delay getName] \
          [[$iterm getInst] getName] [expr {-[dict get $change fast]}]]
        incr trimmed_delays
        set verdict "a delay buffer taken out"
      } elseif {$before > 0 && min([dict get $error slow], [dict get $error fast]) < -$::schedule_tolerance_ps} {
        # A pin early at a corner takes one more buffer ahead of its tap, the cell of
        # eco_corner_delay_cells whose own delay, timed once it is in, leaves the fewest misses at the
        # two corners; none goes in unless that is fewer than before. On run release-7 the USB
        # ingress high write clock, behind six LVT delay buffers, read -0.6 ps at the slow corner and
        # -21.9 ps at the fast one against its domain's mean: delay in cells alone shrinks more from
        # the slow corner to the fast one than the domain's tree, whose stages carry wire.
        set tap_input [$tap findITerm A]
        set upstream_net [$tap_input getNet]
        set best ""
        set best_misses $before
        set notes {}
        foreach cell $::eco_corner_delay_cells {
          set label "${::eco_prefix}_corner_delay_[expr {$::eco_corner_delays + 1}]"
          insert_buffer -buffer_cell $cell -load_pins [get_pins "[$tap getName]/A"] -buffer_name $label -net_name $label
          set buffer [[net_driver [$tap_input getNet]] getInst]
          set at_input [arrivals_of "[$buffer getName]/A"]
          set at_tap_now [arrivals_of "[$tap getName]/A"]
          set added [dict create]
          foreach corner {slow fast} {
            dict set added $corner [expr {[dict get $at_tap_now $corner] - [dict get $at_input $corner]}]
          }
          lappend notes [format "%s %.1f / %.1f ps" $cell [dict get $added slow] [dict get $added fast]]
          set misses [misses_after [list $error] $added]
          if {$misses < $best_misses} {
            set best_misses $misses
            set best $cell
            set best_added $added
          }
          set buffer_net [$tap_input getNet]
          $tap_input disconnect
          [$buffer findITerm A] disconnect
          odb::dbInst_destroy $buffer
          odb::dbNet_destroy $buffer_net
          $tap_input connect $upstream_net
        }
        if {$best ne ""} {
          set label "${::eco_prefix}_corner_delay_[incr ::eco_corner_delays]"
          insert_buffer -buffer_cell $best -load_pins [get_pins "[$tap getName]/A"] -buffer_name $label -net_name $label
          note_hold_shift [[$iterm getInst] getName] [expr {-[dict get $best_added fast]}]
          lappend ::eco_extra_nets $upstream_net
          set verdict [format "%s ahead of its tap, %.1f / %.1f ps (%s)" $best [dict get $best_added slow] [dict get $best_added fast] [join $notes ", "]]
        } else {
          set verdict "kept ([join $notes ", "])"
        }
        puts [format "ECO schedule: %s %+.1f / %+.1f ps off %.1f ps at slow / fast, early: %s" \
          $name [dict get $error slow] [dict get $error fast] $offset $verdict]
        continue
      }
      puts [format "ECO schedule: %s %+.1f / %+.1f ps off %.1f ps at slow / fast, %+.1f / %+.1f ps without a delay buffer: %s" \
        $name [dict get $error slow] [dict get $error fast] $offset [dict get $change slow] [dict get $change fast] $verdict]
      continue
    }
    # The tap keeps driving the pin, and its input moves to the net that feeds its feeder, so that
    # the pin keeps its slew: with the tap taken out and the pin on the group buffer's net (build
    # vc, first round), the eight far pins read 74 to 140 ps of slew at the typical corner.
    set feeder_inst [$feeder getInst]
    if {![string match "BUF*" [[$feeder_inst getMaster] getName]]} {
      continue
    }
    set upper [driver_input_net $feeder_inst]
    if {$upper eq ""} {
      continue
    }
    set at_pin [arrivals_of $name]
    set at_tap [arrivals_of "[$tap getName]/A"]
    set at_feeder [arrivals_of "[$feeder_inst getName]/A"]
    lassign [$feeder_inst getLocation] fx fy
    lassign [$tap getLocation] tx ty
    set reach [expr {(abs($fx - $tx) + abs($fy - $ty)) / double([$block getDbUnitsPerMicron])}]
    set error [dict create]
    set change [dict create]
    foreach corner {slow fast} {
      dict set error $corner [expr {[dict get $at_pin $corner] - [dict get $means $clock $corner] - $offset}]
      dict set change $corner [expr {[dict get $at_feeder $corner] - [dict get $at_tap $corner]
                                     + [dict get $::eco_lift_wire_ps $corner] + $::eco_lift_ps_per_um * $reach}]
    }
    # A larger tap, timed once swapped (the nets keep their parasitics), drives the macro's clock
    # pin (25 fF) faster: on run release-7 the far taps (BUFx8) spent 44 ps at the slow corner and
    # 26 ps at the fast one. Each size is judged alone and with the tap a level higher; an edit
    # stands where better_change finds it better than none.
    set tap_master [$tap getMaster]
    set sizes [tap_size_options $tap $name]
    set best_misses [misses_after [list $error] {slow 0 fast 0}]
    set best_worst [expr {max(abs([dict get $error slow]), abs([dict get $error fast]))}]
    set before $best_misses
    set best_size $tap_master
    set best_lift 0
    set best_change {slow 0 fast 0}
    foreach option $sizes {
      foreach lift {0 1} {
        set total [dict create]
        foreach corner {slow fast} {
          dict set total $corner [expr {[dict get $option change $corner] + $lift * [dict get $change $corner]}]
        }
        lassign [better_change $error $total $best_misses $best_worst] better misses worst
        if {$better} {
          set best_misses $misses
          set best_worst $worst
          set best_size [dict get $option master]
          set best_lift $lift
          set best_change $total
        }
      }
    }
    set verdict kept
    if {$best_size ne $tap_master} {
      $tap swapMaster $best_size
      retime
      incr ::eco_tap_sized
      set verdict "[$best_size getName]"
    }
    if {$best_lift} {
      set verdict [string trimleft "$verdict, tap a level higher, on [$upper getName]" ", "]
      lappend macro_edits [list lift_tap [$tap getName] [$upper getName] [$feeder_inst getName] \
        [[$iterm getInst] getName] [expr {-[dict get $best_change fast]}]]
      incr lifted_taps
    } elseif {$best_size ne $tap_master} {
      note_hold_shift [[$iterm getInst] getName] [expr {-[dict get $best_change fast]}]
    }
    puts [format "ECO schedule: %s %+.1f / %+.1f ps off %.1f ps at slow / fast, %+.1f / %+.1f ps with its tap a level higher (%.0f um), sizes: %s; %d misses before, %d after: %s" \
      $name [dict get $error slow] [dict get $error fast] $offset [dict get $change slow] [dict get $change fast] $reach \
      [size_notes $sizes] $before $best_misses $verdict]
  }

  # Pins that trim_late_macros took delay buffers from, judged on their arrivals as read there less
  # the buffers' delay, take a larger tap where that leaves fewer misses at the two corners, or as
  # many with the worst error eco_tap_size_gain_ps smaller, none taking a corner outside the tolerance
  # that was within it (better_change). That step judges the slow corner alone,
  # and on run release-7 it left bank pairs 2 high and 6 high 16.4 and 19.4 ps late at the fast one.
  dict for {name estimate} $::eco_trimmed {
    set pin [get_pins $name]
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    if {![dict exists $means $clock]} {
      lassign [domain_arrivals $clock] other_pins other_stats
      dict set means $clock [dict create slow [dict get $other_stats slow mean] fast [dict get $other_stats fast mean]]
    }
    set offset [scheduled_offset $rows $name]
    set iterm [sta::sta_to_db_pin $pin]
    set tap [[net_driver [$iterm getNet]] getInst]
    set error [dict create]
    foreach corner {slow fast} {
      dict set error $corner [expr {[dict get $estimate $corner] - [dict get $means $clock $corner] - $offset}]
    }
    set tap_master [$tap getMaster]
    set sizes [tap_size_options $tap $name]
    set before [misses_after [list $error] {slow 0 fast 0}]
    set best_misses $before
    set best_worst [expr {max(abs([dict get $error slow]), abs([dict get $error fast]))}]
    set best ""
    foreach option [lrange $sizes 1 end] {
      lassign [better_change $error [dict get $option change] $best_misses $best_worst] better misses worst
      if {$better} {
        set best_misses $misses
        set best_worst $worst
        set best $option
      }
    }
    set verdict kept
    if {$best ne ""} {
      $tap swapMaster [dict get $best master]
      retime
      incr ::eco_tap_sized
      note_hold_shift [[$iterm getInst] getName] [expr {-[dict get $best change fast]}]
      set verdict [[dict get $best master] getName]
    }
    puts [format "ECO schedule: %s %+.1f / %+.1f ps off %.1f ps at slow / fast once trimmed, sizes: %s; %d misses before, %d after: %s" \
      $name [dict get $error slow] [dict get $error fast] $offset [size_notes $sizes] $before $best_misses $verdict]
  }

  # register groups: each leaf driver with its group registers' errors against the clock's mean
  set ratio [expr {[dict get $core_stats fast mean] / [dict get $core_stats slow mean]}]
  set delay_change [dict create slow $::delay_step_ps fast [expr {$ratio * $::delay_step_ps}]]
  dict for {group spec} $::register_groups {
    set clock [dict get $spec clock]
    if {$clock ne "clk_core"} {
      error "ECO schedule: group $group is on $clock, and only clk_core's groups are judged here"
    }
    set patterns [expr {[dict exists $spec parts] ? [dict values [dict get $spec parts]] : [list [dict get $spec sinks]]}]
    set members [dict create]
    foreach inst [$block getInsts] {
      set plain [string map {\\ {}} [$inst getName]]
      foreach pattern $patterns {
        if {[regexp $pattern $plain]} {
          dict set members [$inst getName] 1
          break
        }
      }
    }
    if {[dict size $members] == 0} {
      error "ECO schedule: group $group matches no register"
    }
    set drivers [dict create]
    dict for {inst_name unused} $members {
      set inst [$block findInst $inst_name]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || ![dict exists $core_pins [plain_name [sink_name $iterm]]]} {
          continue
        }
        set driver [net_driver [$iterm getNet]]
        if {$driver ne ""} {
          dict set drivers [[$driver getInst] getName] 1
        }
      }
    }
    foreach driver_name [lsort [dict keys $drivers]] {
      set driver [$block findInst $driver_name]
      set output [driver_output_net $driver]
      set errors {}
      set group_sinks 0
      set latest -1e9
      set earliest 1e9
      set latest_fast -1e9
      set earliest_fast 1e9
      foreach load [$output getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set name [plain_name [sink_name $load]]
        if {![dict exists $core_pins $name]} {
          continue
        }
        set arrivals [dict get $core_pins $name]
        set latest [expr {max($latest, [dict get $arrivals slow])}]
        set earliest [expr {min($earliest, [dict get $arrivals slow])}]
        set latest_fast [expr {max($latest_fast, [dict get $arrivals fast])}]
        set earliest_fast [expr {min($earliest_fast, [dict get $arrivals fast])}]
        if {[dict exists $members [[$load getInst] getName]]} {
          lappend errors [dict create slow [expr {[dict get $arrivals slow] - [dict get $core_stats slow mean]}] \
            fast [expr {[dict get $arrivals fast] - [dict get $core_stats fast mean]}]]
          incr group_sinks
        }
      }
      if {$group_sinks == 0} {
        continue
      }
      set before [misses_after $errors {slow 0 fast 0}]
      if {$before == 0} {
        continue
      }
      set clock_pin [clock_input $driver]
      set verdict kept
      set change {slow 0 fast 0}
      # a delay buffer ahead of the driver
      set delayed [misses_after $errors $delay_change]
      set delay_fits [expr {$latest + [dict get $delay_change slow] <= [dict get $core_stats slow max]
                            && $latest_fast + [dict get $delay_change fast] <= [dict get $core_stats fast max]}]
      # No driver goes a level higher: in build vc's first round the four entry gates so lifted hung on
      # a net of the register tree's top level, 16 to 59 um from its wire, came up to 19.8 ps early,
      # and the load that they added there took other entries' registers to 32.1 ps late (the credit
      # loop's misses at the slow corner went from 60 to 122).
      set lifted 1e9
      # Nor is a driver sized up, nor does it take a feed of its own beside its feeder. In run
      # sched-eco-2 the step sized 13 entry gates (ICGx5 to ICGx6p67DC, each timed on the extracted
      # nets once swapped) and gave 3 leaf drivers a buffer of their own beside their feeder: the
      # round's route took the feeders' nets again, and one of them came back with 17 um on M2 and 17 on
      # M3, so that the gates at its far end came 11 to 17 ps later than before; the larger gates also
      # took 10 ps from the setup slack at their enables, and the credit loop's latest register came
      # at +28.5 ps against +25.1.
      set sized 1e9
      if {$clock_pin ne "" && $delay_fits && $delayed < $before && $delayed <= $lifted} {
        # The buffer's own delay, timed once it is in, stands for the step; where that leaves no
        # fewer misses, it comes out again.
        set label "${::eco_prefix}_group_delay_[incr delayed_drivers]"
        set clock_name "$driver_name/[[$clock_pin getMTerm] getName]"
        set feed_net [$clock_pin getNet]
        insert_buffer -buffer_cell $::delay_cell -load_pins [get_pins $clock_name] -buffer_name $label -net_name $label
        set buffer [[net_driver [$clock_pin getNet]] getInst]
        set at_input [arrivals_of "[$buffer getName]/A"]
        set at_clock [arrivals_of $clock_name]
        set measured [dict create]
        foreach corner {slow fast} {
          dict set measured $corner [expr {[dict get $at_clock $corner] - [dict get $at_input $corner]}]
        }
        set delayed [misses_after $errors $measured]
        if {$delayed < $before && $latest + [dict get $measured slow] <= [dict get $core_stats slow max]
            && $latest_fast + [dict get $measured fast] <= [dict get $core_stats fast max]} {
          set change $measured
          set verdict [format "delay buffer %s ahead, %.1f / %.1f ps" [$buffer getName] [dict get $measured slow] [dict get $measured fast]]
        } else {
          set buffer_net [$clock_pin getNet]
          $clock_pin disconnect
          [$buffer findITerm A] disconnect
          odb::dbInst_destroy $buffer
          odb::dbNet_destroy $buffer_net
          $clock_pin connect $feed_net
          incr delayed_drivers -1
          set verdict [format "kept, since a delay buffer took %.1f / %.1f ps and left %d misses" [dict get $measured slow] [dict get $measured fast] $delayed]
        }
      }
      if {$verdict eq "kept" && $::eco_late_gate_clones && [string match "ICG*" [[$driver getMaster] getName]]} {
        set late {}
        set registers 0
        foreach load [$output getITerms] {
          if {![$load isInputSignal]} {
            continue
          }
          incr registers
          set name [plain_name [sink_name $load]]
          if {[dict exists $core_pins $name] && [dict exists $members [[$load getInst] getName]]
              && [dict get $core_pins $name slow] - [dict get $core_stats slow mean] > $::schedule_tolerance_ps} {
            lappend late $load
          }
        }
        if {[llength $late] > 0 && 2 * [llength $late] <= $registers} {
          clone_gate_for $driver $late $::eco_prefix
          incr ::eco_late_gate_cloned
          set verdict "[llength $late] late registers of $registers on a clone of the gate"
        }
      }
      if {$verdict ne "kept"} {
        foreach load [$output getITerms] {
          if {[$load isInputSignal]} {
            note_hold_shift [[$load getInst] getName] [expr {-[dict get $change fast]}]
          }
        }
      }
      puts [format "ECO schedule: %s %s, %d of %d pins of %s, %d misses before, %s after a delay buffer, %s a level higher, %s sized up: %s" \
        $group $driver_name $group_sinks [llength [$output getITerms]] [$output getName] $before $delayed \
        [expr {$lifted == 1e9 ? "none" : $lifted}] [expr {$sized == 1e9 ? "none" : $sized}] $verdict]
    }
  }

  # The macro edits follow once every pin is judged, so that each is judged on the routed nets as
  # read; a delay buffer on a register group's leaf, timed on its own, goes in at once.
  foreach edit $macro_edits {
    lassign $edit kind tap_name net_name other_name macro_name slack_change
    set tap [$block findInst $tap_name]
    set net [$block findNet $net_name]
    if {$tap eq "NULL" || $net eq "NULL"} {
      error "ECO schedule: no $tap_name or $net_name for the edit $kind"
    }
    set tap_input [$tap findITerm A]
    if {$kind eq "drop_delay"} {
      set delay [$block findInst $other_name]
      set feed [$tap_input getNet]
      $tap_input disconnect
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $feed
    } else {
      $tap_input disconnect
      lappend feeders $other_name
    }
    $tap_input connect $net
    lappend ::eco_extra_nets $net
    note_hold_shift $macro_name $slack_change
  }
  # a buffer left with no load goes; the net of one that keeps loads is routed again
  foreach name [lsort -unique $feeders] {
    set feeder [$block findInst $name]
    set feed [driver_output_net $feeder]
    set loads 0
    foreach load [$feed getITerms] {
      if {[$load isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      [$feeder findITerm A] disconnect
      odb::dbInst_destroy $feeder
      odb::dbNet_destroy $feed
      puts "ECO schedule: $name left with no load, taken out"
    } else {
      lappend ::eco_extra_nets $feed
    }
  }

  puts "ECO schedule: $lifted_taps macro taps a level higher, $trimmed_delays delay buffers taken out, $::eco_corner_delays SLVT buffers ahead of early taps, $::eco_tap_sized taps sized up, $delayed_drivers delay buffers on leaf drivers, $::eco_late_gate_cloned gates cloned for late registers"
}
