# The schedule trim: a round on the ECO's routed, filled database (flow/trim_rounds.sh). Round 1
# makes the clock edits of flow/trim_edits.tcl; a later round puts delay buffers ahead of the hold
# endpoints that flow/eco_hold.tcl lists on sign-off's extraction of the last round, as the ECO's
# hold step does (flow/eco.tcl). Only the nets of cells that the round adds, resizes or moves, of
# their row neighbours, and the nets that an edit names lose their wires, and the router routes
# them again.
source flow/settings.tcl
source flow/settings_routing.tcl
set ::clock_tree_built 1
set trim_input $::env(TRIM_IN)
set trim_round $::env(TRIM_ROUND)
set trim_output $::env(TRIM_OUT)
load_stage $trim_input
remove_fillers
set block [ord::get_db_block]

set parasitics $::env(TRIM_PARASITICS)
foreach corner {slow fast} process {SS FF} {
  if {![file exists $parasitics/$process.spef]} {
    error "trim: no parasitics $parasitics/$process.spef"
  }
  read_spef -corner $corner $parasitics/$process.spef
}
read_sdc $func_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
puts "before the round:"
report_worst_slack -max
report_worst_slack -min

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
source flow/trim_edits.tcl

if {$trim_round == 1} {
  trim_schedule_edits
  puts "trim: $trim_edits clock edits"
} else {
  # hold endpoints listed by flow/eco_hold.tcl, one mode and corner a session; the step is a
  # delay buffer's delay at the fast corner, and the margin that of the list (flow/eco.tcl)
  set hold_step_ps 6
  set hold_margin_ps 8
  set worst [dict create]
  foreach mode {func shift} {
    foreach corner {slow fast} {
      set list $build_dir/reports/7_2_eco_hold_${mode}_$corner.txt
      if {![file exists $list]} {
        error "trim: no hold list $list"
      }
      set source [open $list]
      foreach line [split [string trim [read $source]] \n] {
        if {$line eq ""} {
          continue
        }
        if {[llength $line] != 2 || ![string is double [lindex $line 1]]} {
          error "trim: unparsed line in $list: $line"
        }
        lassign $line pin slack
        if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
          dict set worst $pin $slack
        }
      }
      close $source
    }
  }
  set hold_buffers 0
  dict for {pin slack} $worst {
    set steps [expr {min(8, int(ceil(($hold_margin_ps - $slack) / $hold_step_ps)))}]
    for {set step 0} {$step < $steps} {incr step} {
      set label "trim_r${trim_round}_hold_[incr hold_buffers]"
      insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $pin] -buffer_name $label -net_name $label
    }
    puts "trim hold: $steps buffers before $pin ($slack ps)"
  }
  puts "trim hold: [dict size $worst] endpoints, $hold_buffers buffers"

  # Signal pins over the slew limit in sign-off's report of the last round get a BUFx4 beside them,
  # and a buffer driver under BUFx6f is sized up to it, as in the ECO's slew step (flow/eco.tcl).
  # In runs trim-1 and trim-2 two loads at the end of a 98 um net from a BUFx2, untouched by the
  # edits, came 0.3 ps over after its neighbours were routed again.
  set slew_nets [dict create]
  foreach corner {SS TT FF} {
    set report $parasitics/../timing/func/$corner/max_slew.rpt
    if {![file exists $report]} {
      error "trim: no slew report $report"
    }
    set source [open $report]
    foreach line [split [read $source] \n] {
      if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin]} {
        set net [get_nets -of_objects [get_pins $pin]]
        if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
          error "trim: clock pin $pin over the slew limit; the trim mends signal pins only"
        }
        if {[get_property [get_pins $pin] direction] eq "input"} {
          dict set slew_nets [get_full_name $net] $pin 1
        } elseif {![dict exists $slew_nets [get_full_name $net]]} {
          dict set slew_nets [get_full_name $net] {}
        }
      }
    }
    close $source
  }
  set dbu [$block getDbUnitsPerMicron]
  set slew_fix 0
  dict for {net pins} $slew_nets {
    set pins [dict keys $pins]
    if {[llength $pins] == 0} {
      foreach load [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
        lappend pins [get_full_name $load]
      }
    }
    set driver [lindex [get_pins -of_objects [get_nets $net] -filter "direction == output"] 0]
    if {$driver eq ""} {
      error "trim: no driver on the slew net $net"
    }
    set sx 0.0
    set sy 0.0
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin [get_pins $pin]] getAvgXY] ok x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set n [llength $pins]
    set driver_inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set driver_master [[$driver_inst getMaster] getName]
    if {[regexp {^BUFx[2-5][a-z]*_ASAP7_75t_(\w+)$} $driver_master -> vt]} {
      $driver_inst swapMaster [[ord::get_db] findMaster BUFx6f_ASAP7_75t_$vt]
      puts "trim slew: $driver_master driving $net sized to BUFx6f_ASAP7_75t_$vt"
    }
    set label "trim_r${trim_round}_slew_[incr slew_fix]"
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $pins] \
      -location [list [expr {$sx / $n / $dbu}] [expr {$sy / $n / $dbu}]] \
      -buffer_name $label -net_name $label
    puts "trim slew: a BUFx4_ASAP7_75t_L beside [join $pins { }] on $net"
  }
  puts "trim slew: [dict size $slew_nets] nets over the limit, $slew_fix buffers"
}

detailed_placement
check_placement -verbose

set changed_nets [dict create]
set changed_cells 0
set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
  # the row neighbours' nets too, as in flow/eco.tcl (DRT-1231 beside moved cells)
  set box [$inst getBBox]
  if {![dict exists $rows [$box yMin]]} {
    continue
  }
  foreach entry [dict get $rows [$box yMin]] {
    lassign $entry x0 x1 other
    if {$x1 >= [$box xMin] - 54 && $x0 <= [$box xMax] + 54 && $other ne $inst} {
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set changed_nets [$net getName] $net
        }
      }
    }
  }
}
foreach net $trim_nets {
  dict set changed_nets [$net getName] $net
}
# A clock net routed again keeps the tree's layers but not the trunk rule: with twice the spacing
# on M4 to M7 among the routed block's wires, the router took clknet_top_2_7 onto 21.4 um of M3 and
# from 2,488 to 2,995 ohm of wire (run trim-2's probe, one edit); without the rule it took 1.0 um of
# M3 and 2,268 ohm.
set unwired 0
set unruled 0
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
  if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
    puts "trim: $name routed again without the rule [[$net getNonDefaultRule] getName]"
    $net setNonDefaultRule NULL
    incr unruled
  }
}
puts "trim: $changed_cells cells added, resized or moved; $unwired nets lose their wires, $unruled of them their trunk rule"
global_route -end_incremental -congestion_report_file $build_dir/reports/7_4_trim_congestion.rpt

source flow/eco_markers.tcl
eco_detailed_route $build_dir/reports/7_4_trim_drc.rpt $build_dir/reports/7_4_trim_droute.log
set markers_left [eco_clear_markers $build_dir/reports/7_4_trim_drc.rpt]
set marker_file [open $build_dir/reports/7_4_trim_markers.txt w]
puts $marker_file "markers $markers_left"
close $marker_file

set fill_masters {}
foreach vt {R L SL} {
  foreach cell $fill_cells {
    lappend fill_masters [regsub {_R$} $cell "_$vt"]
  }
}
filler_placement $fill_masters
global_connect
check_placement -verbose
save_stage $trim_output
