# ECO on the routed block, before fill: the last setup misses, pins over the slew limit and the
# remaining hold misses, timed on extracted parasitics. Only cells that repair adds, resizes or
# moves lose their wires, and the router routes those nets again.
source flow/settings.tcl
source flow/settings_routing.tcl
set ::clock_tree_built 1

# A later round starts from the last round's filled database, and names its cells apart.
set eco_input [expr {[info exists ::env(ECO_IN)] ? $::env(ECO_IN) : "$build_dir/7_1_droute.odb"}]
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set eco_prefix [expr {$eco_round == 1 ? "eco" : "eco_r$eco_round"}]
load_stage $eco_input
remove_fillers
set block [ord::get_db_block]
set started [clock seconds]
proc elapsed {step} {
  puts [format "-- %s at %d s" $step [expr {[clock seconds] - $::started}]]
}

# The setup margin is small, since the parasitics are sign-off's own: every cell that the ECO
# changes costs routing around it. A trial on run route-3 with repair_design and a hold repair
# at 10 ps changed 634 cells for one setup endpoint and four slew pins.
set eco_setup_margin 25

# Parasitics are sign-off's own extraction of this database at its slow and fast corners: the
# flow's extraction read routed setup 234 ps better than sign-off did on run route-3.
set parasitics [expr {[info exists ::env(ECO_PARASITICS)] ? $::env(ECO_PARASITICS) : "$build_dir/eco_signoff/parasitics"}]
foreach corner {slow fast} process {SS FF} {
  if {![file exists $parasitics/$process.spef]} {
    error "ECO: no parasitics $parasitics/$process.spef"
  }
  read_spef -corner $corner $parasitics/$process.spef
}
# again, so that the port budgets count from the mean arrival on these parasitics
read_sdc $func_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
puts "before the ECO:"
report_worst_slack -max
report_worst_slack -min
report_tns

# every cell's master and place, to find what the repair changed
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

# Clock leaves that reach further than eco_leaf_reach_um from their driver, dummy loads aside,
# get a buffer beside their far sinks, as at the tree stage but with a shorter reach, which is
# set in flow/eco_leaves.tcl.
source flow/eco_leaves.tcl
source flow/skew_schedule.tcl
set eco_extra_nets {}

proc clone_gate_for {gate far prefix} {
  set block [ord::get_db_block]
  set output [[$gate findITerm GCLK] getNet]
  lassign [iterm_xy [$gate findITerm GCLK]] gx gy
  set sx 0.0
  set sy 0.0
  foreach iterm $far {
    lassign [iterm_xy $iterm] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set cx [expr {$sx / [llength $far]}]
  set cy [expr {$sy / [llength $far]}]
  set moved $far
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal] || [lsearch -exact $far $iterm] >= 0} {
      continue
    }
    lassign [iterm_xy $iterm] x y
    if {abs($x - $cx) + abs($y - $cy) < abs($x - $gx) + abs($y - $gy)} {
      lappend moved $iterm
    }
  }
  set label "${prefix}_gate_[incr ::eco_gate_clones]"
  set inst [odb::dbInst_create $block [$gate getMaster] $label]
  foreach input [$gate getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      [$inst findITerm [[$input getMTerm] getName]] connect [$input getNet]
    }
  }
  # The net is named apart from the gate: with both named alike, sign-off's timing read each node
  # of the net's parasitics as a pin of the gate and dropped it (STA-1652, build vb).
  set net [odb::dbNet_create $block "${label}_gclk"]
  $net setSigType CLOCK
  [$inst findITerm GCLK] connect $net
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $net
  }
  $inst setLocation [expr {round($cx)}] [expr {round($cy)}]
  $inst setPlacementStatus PLACED
  lappend ::eco_extra_nets $output
  puts "ECO gate clone: [llength $moved] registers of [$gate getName] on a gate of their own ($label)"
}
set eco_gate_clones 0

# A leaf split that the tree stage hung below a clock gate gives way to a clone of the gate beside
# its sinks, which keeps them at the gate's depth. On run release-11 the split below scheduler
# entry 3's gate (clock_leaf_split_0, a BUFx8) clocked its two registers 34.6 ps after the gate,
# and they were the credit loop's latest registers, 45.0 ps after the domain's mean at the slow
# corner.
set gated_splits {}
foreach inst [$block getInsts] {
  if {![string match "*leaf_split_*" [$inst getName]] || ![string match "BUF*" [[$inst getMaster] getName]]} {
    continue
  }
  set split_input [[$inst findITerm A] getNet]
  if {$split_input eq "NULL"} {
    continue
  }
  set driver [net_driver $split_input]
  if {$driver ne "" && [string match "ICG*" [[[$driver getInst] getMaster] getName]]} {
    lappend gated_splits [$driver getInst] $inst
  }
}
foreach {gate split} $gated_splits {
  set gate_net [[$gate findITerm GCLK] getNet]
  set split_net [[$split findITerm Y] getNet]
  set far {}
  foreach iterm [$split_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend far $iterm
    }
  }
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $gate_net
  }
  puts "ECO gated split: [$split getName] below [$gate getName] taken out, its [llength $far] registers on a clone of the gate"
  odb::dbInst_destroy $split
  odb::dbNet_destroy $split_net
  clone_gate_for $gate $far $eco_prefix
}

# The far sinks of a gated leaf take a clone of their gate. A buffer below the gate clocked
# entry 2's four far registers 41.5 ps after the gate's other registers, 23 ps after every other
# core register (run release-8).
set reach [expr {round($eco_leaf_reach_um * [$block getDbUnitsPerMicron])}]
set gated_far {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "" || ![string match "ICG*" [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set far [far_leaf_sinks $net $reach]
  if {[llength $far] > 0} {
    lappend gated_far [$driver getInst] $far
  }
}
foreach {gate far} $gated_far {
  clone_gate_for $gate $far $eco_prefix
}
split_far_leaves $eco_leaf_reach_um $leaf_split_buffer ${eco_prefix}_leaf_split below

# Macro clock pins that arrive late on their scheduled offset, on these parasitics, lose delay
# buffers ahead of their tap, one for each eco_macro_step_ps of lateness over half a step. The tree
# stage judges the offsets on global-route parasitics, and from there to sign-off's extraction of
# the routed block the core-side pins moved 7 to 39 ps later against the register mean (run
# route-11). Only delay is taken out: an earlier macro clock leaves its inputs more hold and its
# read registers at least 96 ps of hold at the fast corner (run route-13), where delay put in would
# spend hold on the macro inputs that flow/eco_hold.tcl has already listed. A delay buffer there
# took 18.6 to 34.1 ps at the slow corner, 23.7 ps at the median of 36 (run route-13).
set eco_macro_step_ps 24
proc trim_late_macros {} {
  set rows [read_schedule]
  set block [ord::get_db_block]
  set means {}
  set removed 0
  set untrimmed {}
  foreach row $rows {
    foreach pattern [dict get $row sinks] {
      foreach pin [get_pins -quiet $pattern] {
        set name [get_full_name $pin]
        set clock [get_name [lindex [get_property $pin clocks] 0]]
        if {![dict exists $means $clock]} {
          dict set means $clock [flop_mean [get_clocks $clock]]
        }
        set error [expr {[pin_arrival $name] - [dict get $means $clock] - [dict get $row offset]}]
        set steps [expr {int(floor($error / $::eco_macro_step_ps + 0.5))}]
        set taken 0
        set iterm [sta::sta_to_db_pin $pin]
        set tap [[net_driver [$iterm getNet]] getInst]
        set at_pin [arrivals_of $name]
        set at_tap [arrivals_of "[$tap getName]/A"]
        while {$taken < $steps} {
          set feed [driver_input_net $tap]
          set delay [[net_driver $feed] getInst]
          if {![string match "skew_*" [$delay getName]]} {
            break
          }
          set at_delay [arrivals_of "[$delay getName]/A"]
          set upstream [driver_input_net $delay]
          set tap_input [$tap findITerm A]
          $tap_input disconnect
          odb::dbInst_destroy $delay
          odb::dbNet_destroy $feed
          $tap_input connect $upstream
          lappend ::eco_extra_nets $upstream
          incr taken
          incr removed
        }
        puts [format "ECO schedule: %s %+.1f ps off %.1f ps, %d of %d delay buffers taken out" \
          $name $error [dict get $row offset] $taken $steps]
        if {$taken == 0} {
          lappend untrimmed $name
        } else {
          # the pin's arrivals as read, less the delay buffers taken out, for the schedule step
          set estimate [dict create]
          foreach corner {slow fast} {
            dict set estimate $corner [expr {[dict get $at_pin $corner] - [dict get $at_tap $corner] + [dict get $at_delay $corner]}]
          }
          dict set ::eco_trimmed $name $estimate
        }
      }
    }
  }
  puts "ECO schedule: $removed delay buffers taken out"
  return $untrimmed
}
source flow/eco_schedule.tcl
set eco_trimmed [dict create]
set untrimmed_macro_pins [trim_late_macros]
# The schedule step moves clock pins only in the first round, whose extraction is the detailed
# route's; later rounds mend the hold that it leaves and take delay out as above. A tap moved a
# level higher in build r7's second round (98 um from the leg it left) added its wire and load to
# the leg ahead of three other pins' taps, and 117 of their macro inputs went 7.8 ps short of hold.
if {$eco_round == 1} {
  schedule_eco $untrimmed_macro_pins
} else {
  puts "ECO schedule: round $eco_round moves no clock pin (the step runs in round 1)"
}

# Pins over the slew limit in sign-off's own report of this database get a buffer beside them,
# driven from their net. The flow's repair_design does not time on the parasitics read here (it
# falls back to wire-load models, EST-0027), and in run route-5 it left two pins at 367 ps on a
# net of 88 um from a BUFx2.
set slew_pins [dict create]
foreach corner {SS TT FF} {
  set report $parasitics/../timing/func/$corner/max_slew.rpt
  if {![file exists $report]} {
    error "ECO: no slew report $report"
  }
  set source [open $report]
  foreach line [split [read $source] \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin]} {
      dict set slew_pins $pin 1
    }
  }
  close $source
}
# Clock pins over eco_clock_slew_ps at the typical corner, in sign-off's timing table of this
# database (the corner and limit of sign-off's clock-pin slew). A register behind a clock gate gets
# a gate of its own beside it, with the same clock, enable and test inputs, so that it keeps its
# depth; the gate's other registers that lie nearer to it than to the old gate go along. Run
# release-5 read 68.0 ps there on one register whose gate clone drove it over 105 um of wire
# (71 um of it on M5) where it lay 33 um away; the next worst pin read 51.3 ps. Each register
# more than 25 um from its gate moved so, 59 in all, came up to 61 ps late on the leaf drivers'
# longer nets (run eco-gates-1), so only the pins over the limit move. A pin behind a buffer joins
# the pins over the slew limit below.
set eco_clock_slew_ps [expr {[info exists ::env(ECO_CLOCK_SLEW_PS)] ? $::env(ECO_CLOCK_SLEW_PS) : 55}]
proc clock_slew_pins {parasitics limit_ps} {
  set found [dict create]
  foreach mode {func shift} {
    set table $parasitics/../timing/$mode/TT/sta.tsv
    if {![file exists $table]} {
      error "ECO: no timing table $table"
    }
    set source [open $table]
    set registers 0
    foreach line [split [read $source] \n] {
      set fields [split $line \t]
      if {[lindex $fields 0] ne "register"} {
        continue
      }
      lassign $fields kind name on_macro tied clocked ideal rise fall
      if {[llength $fields] < 8 || ![string is double -strict $rise] || ![string is double -strict $fall]} {
        error "ECO: unparsed register line in $table: $line"
      }
      incr registers
      set slew [expr {1000.0 * max($rise, $fall)}]
      if {$slew > $limit_ps} {
        dict set found $name $slew
      }
    }
    close $source
    if {$registers == 0} {
      error "ECO: no register line in $table"
    }
  }
  return $found
}
set clock_slew [clock_slew_pins $parasitics $eco_clock_slew_ps]
# The leaves that a split or a gate clone of this round has changed, and the splits' and clones' own
# nets: their pins' slew was read before the change, and the new buffer or gate beside the far
# sinks is their repair. A leaf so changed takes no second buffer in this round; the next round
# judges it on its own extraction. On run release-11 the first round put one signal buffer on
# leaf clknet_leaf_281_clk_core_regs after its split, and another behind the split, and four
# registers came 101 ps after their leaf driver (clk_core 379.8 ps latest at the slow corner).
set changed_leaves [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match "${eco_prefix}_leaf_split_*" $name]} {
    foreach pin {A Y} {
      dict set changed_leaves [[[$inst findITerm $pin] getNet] getName] 1
    }
  } elseif {[string match "${eco_prefix}_gate_*" $name]} {
    dict set changed_leaves [[[$inst findITerm GCLK] getNet] getName] 1
  }
}
foreach {gate far} [concat $gated_far $gated_splits] {
  dict set changed_leaves [[[$gate findITerm GCLK] getNet] getName] 1
}
set gate_pins [dict create]
foreach name [lsort [dict keys $clock_slew]] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "ECO: no pin $name"
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set driver [net_driver $net]
  puts [format "ECO clock slew: %s at %.1f ps" $name [dict get $clock_slew $name]]
  if {[dict exists $changed_leaves [$net getName]]} {
    puts "ECO clock slew: $name is on [$net getName], which a split or gate clone of this round changed: left to it"
  } elseif {$driver ne "" && [string match "ICG*" [[[$driver getInst] getMaster] getName]]} {
    dict lappend gate_pins [[$driver getInst] getName] $iterm
  } else {
    dict set slew_pins $name 1
  }
}
dict for {gate_name far} $gate_pins {
  clone_gate_for [$block findInst $gate_name] $far $eco_prefix
}
puts "ECO clock slew: [dict size $clock_slew] clock pins over $eco_clock_slew_ps ps, $eco_gate_clones gates added"

# A driver's own output over the limit stays on its side of the new buffer. Moved behind it in run
# route-10, a register's QN output was left driving the buffer's output net, and the buffer's
# input was left undriven.
set slew_nets [dict create]
foreach pin [dict keys $slew_pins] {
  set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
  if {[get_property [get_pins $pin] direction] eq "input"} {
    dict lappend slew_nets $net $pin
  } elseif {![dict exists $slew_nets $net]} {
    dict set slew_nets $net {}
  }
}
set slew_fix 0
set dbu [$block getDbUnitsPerMicron]
dict for {net pins} $slew_nets {
  set driver [lindex [get_pins -of_objects [get_nets $net] -filter "direction == output"] 0]
  if {$driver eq ""} {
    error "ECO: no driver on the slew net $net"
  }
  # with only the driver over the limit, the buffer takes every load
  if {[llength $pins] == 0} {
    foreach load [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
      lappend pins [get_full_name $load]
    }
  }
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] ok dx dy
  set sx 0.0
  set sy 0.0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin [get_pins $pin]] getAvgXY] ok x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set n [llength $pins]
  set cx [expr {$sx / $n}]
  set cy [expr {$sy / $n}]
  # The other loads that lie nearer the pins over the limit than the driver join them behind the
  # new buffer, so that the driver's wire ends short of them: in run route-7 a buffer beside the
  # two pins alone left its own input at 321.6 ps, at the end of a net that still ran 51 um across
  # to a third load beside them.
  # On a clock net the new buffer is a clock buffer of the leaf split's kind, and only registers
  # join the pins behind it, so that no buffer, gate or macro of the tree goes a level deeper.
  set on_clock [expr {[[[sta::sta_to_db_pin $driver] getNet] getSigType] eq "CLOCK"}]
  set loads $pins
  foreach load [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
    set name [get_full_name $load]
    if {$name in $pins} {
      continue
    }
    set load_master [[[sta::sta_to_db_pin $load] getInst] getMaster]
    if {$on_clock && (![$load_master isSequential] || [$load_master isBlock])} {
      continue
    }
    lassign [[sta::sta_to_db_pin $load] getAvgXY] ok x y
    if {abs($x - $cx) + abs($y - $cy) < abs($x - $dx) + abs($y - $dy)} {
      lappend loads $name
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      incr n
    }
  }
  # a buffer driver under BUFx6f is sized up to it, since the new buffer's input still ends the
  # driver's wire (run route-5: 367 ps at the end of an 88 um net from a BUFx2)
  set driver_inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  set driver_master [[$driver_inst getMaster] getName]
  if {!$on_clock && [regexp {^BUFx[2-5][a-z]*_ASAP7_75t_(\w+)$} $driver_master -> vt]} {
    $driver_inst swapMaster [[ord::get_db] findMaster BUFx6f_ASAP7_75t_$vt]
    puts "ECO slew: $driver_master driving $net sized to BUFx6f_ASAP7_75t_$vt"
  }
  set label "${eco_prefix}_slew_[incr slew_fix]"
  set slew_buffer [expr {$on_clock ? $leaf_split_buffer : "BUFx4_ASAP7_75t_L"}]
  insert_buffer -buffer_cell $slew_buffer -load_pins [get_pins $loads] \
    -location [list [expr {$sx / $n / $dbu}] [expr {$sy / $n / $dbu}]] \
    -buffer_name $label -net_name $label
  if {$on_clock} {
    set clock_buffer_net [[[$block findInst $label] findITerm Y] getNet]
    $clock_buffer_net setSigType CLOCK
  }
  puts "ECO slew: a $slew_buffer beside [join $loads { }] on $net"
}
puts "ECO slew: [dict size $slew_pins] pins over the limit, $slew_fix buffers"

repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_passes 10

# x1 drivers with slow edges on near-critical paths go to x2 of the same threshold voltage.
# repair_timing leaves them once the worst path meets its margin, and the slew limit less its margin
# is 256 ps: in run credit-loop-1 an INVx1 on the worst path drove 15.9 fF at 253 ps.
set weak [dict create]
foreach end [find_timing_paths -path_delay max -slack_max 50 -group_path_count 5000 -endpoint_path_count 1] {
  foreach pin [[$end path] pins] {
    if {[get_property $pin direction] ne "output" || [get_property $pin slew_max] <= 150} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set master [[$inst getMaster] getName]
    if {[regexp {x1_ASAP7} $master] && ![regexp {^(DFF|SDF|ICG)} $master]} {
      dict set weak [$inst getName] $inst
    }
  }
}
dict for {name inst} $weak {
  set master [[ord::get_db] findMaster [regsub {x1_ASAP7} [[$inst getMaster] getName] x2_ASAP7]]
  if {$master ne "NULL"} {
    puts "ECO weak driver: $name [[$inst getMaster] getName] to [$master getName]"
    $inst swapMaster $master
  }
}

# Hold endpoints listed by flow/eco_hold.tcl, one mode and corner a session, get delay buffers in
# front of them, one for each eco_hold_step_ps of the miss and of the margin that flow/eco_hold.tcl
# lists them at, the step being a buffer's delay at the fast corner. With the margin at 5 ps here
# and 8 ps there, the endpoints between took no buffer and run route-12 repeated route-11.
set eco_hold_step_ps 6
set eco_hold_margin_ps 8
set worst [dict create]
foreach mode {func shift} {
  foreach corner {slow fast} {
    set list $build_dir/reports/7_2_eco_hold_${mode}_$corner.txt
    if {![file exists $list]} {
      error "ECO: no hold list $list"
    }
    set source [open $list]
    foreach line [split [string trim [read $source]] \n] {
      if {$line eq ""} {
        continue
      }
      if {[llength $line] != 2 || ![string is double [lindex $line 1]]} {
        error "ECO: unparsed line in $list: $line"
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
  # the clock of the endpoint's instance moved in the schedule step (flow/eco_schedule.tcl)
  set owner [plain_name [get_full_name [get_cells -of_objects [get_pins $pin]]]]
  if {[dict exists $eco_hold_shift $owner]} {
    puts [format "ECO hold: %s listed at %.1f ps, %+.1f ps from the schedule step" $pin $slack [dict get $eco_hold_shift $owner]]
    set slack [expr {$slack + [dict get $eco_hold_shift $owner]}]
  }
  set steps [expr {min(8, int(ceil(($eco_hold_margin_ps - $slack) / $eco_hold_step_ps)))}]
  for {set step 0} {$step < $steps} {incr step} {
    set label "${eco_prefix}_hold_[incr hold_buffers]"
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $pin] -buffer_name $label -net_name $label
  }
  puts "ECO hold: $steps buffers before $pin ($slack ps)"
}
elapsed "repair"
if {[info exists ::env(ECO_DRY)]} {
  exit
}
detailed_placement
check_placement -verbose

set changed_nets [dict create]
set changed_cells 0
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
}
# The cells that abut a changed cell in its row lose their nets' wires too: the router found no
# access point on an untouched flop's pin beside moved cells in a trial (DRT-1231).
set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set neighbours 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  set box [$inst getBBox]
  if {![dict exists $rows [$box yMin]]} {
    continue
  }
  set site 54
  foreach entry [dict get $rows [$box yMin]] {
    lassign $entry x0 x1 other
    if {$x1 >= [$box xMin] - $site && $x0 <= [$box xMax] + $site && $other ne $inst} {
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $changed_nets [$net getName]]} {
          dict set changed_nets [$net getName] $net
          incr neighbours
        }
      }
    }
  }
}
puts "$neighbours nets of abutting cells added"
foreach net $eco_extra_nets {
  dict set changed_nets [$net getName] $net
}
set unwired 0
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
puts "$changed_cells cells added, resized or moved; $unwired nets lose their wires"
global_route -end_incremental -congestion_report_file $build_dir/reports/7_2_eco_congestion.rpt
elapsed "global route"

source flow/eco_markers.tcl
eco_detailed_route $build_dir/reports/7_2_eco_drc.rpt $build_dir/reports/7_2_eco_droute.log
elapsed "detailed route"

# The markers left go to a file of their own, and another round follows while any is left: after
# a DRT-1231 retry, build vb's first round ended with 157 markers (shorts and spacing on M2 to M4
# beside the staging macros) that the marker rounds did not clear, where build c2's second round
# had cleared 1,155 left so.
set markers_left [eco_clear_markers $build_dir/reports/7_2_eco_drc.rpt]
set marker_file [open $build_dir/reports/7_2_eco_markers.txt w]
puts $marker_file "markers $markers_left"
close $marker_file
elapsed "markers"

puts "after the ECO, on global-route parasitics for the nets it changed:"
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators > $build_dir/reports/7_2_eco_after.rpt
save_stage $build_dir/7_2_eco.odb

# Fill comes in all three threshold voltages, because a gap takes the implant of the cells beside it.
set fill_masters {}
foreach vt {R L SL} {
  foreach cell $fill_cells {
    lappend fill_masters [regsub {_R$} $cell "_$vt"]
  }
}
filler_placement $fill_masters
global_connect
check_placement -verbose
save_stage $build_dir/7_route.odb
