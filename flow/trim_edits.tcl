# The schedule trim's clock edits (flow/trim.tcl, round 1), on the ECO's routed database. Each edit
# names the cells that it changes, from the clock reports and the schedule tables of runs release-12
# and release-13 (runs/release-12.rst, runs/release-13.rst): the ECO's rounds leave these sinks outside the schedule's tolerance, and
# their causes lie in the tree's top levels and in the ECO's own moves, which a round of the ECO
# does not undo. Every edit is checked: a cell or net that is not found, or not as described, stops
# the stage.
source flow/skew_schedule.tcl

set trim_edits 0
set trim_nets {}

proc trim_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "trim: no instance $name"
  }
  return $inst
}

proc trim_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "trim: [$inst getName] drives no net"
}

proc trim_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  error "trim: [$inst getName] has no clock input"
}

# A tree buffer's input moves from its driver's net to another driver's net, which both lose or
# take its wire and are routed again.
proc trim_move_input {name from to} {
  set inst [trim_inst $name]
  set input [trim_input $inst]
  set old [$input getNet]
  set from_net [trim_output_net [trim_inst $from]]
  if {[$old getName] ne [$from_net getName]} {
    error "trim: $name is on [$old getName], not on $from's net [$from_net getName]"
  }
  set new [trim_output_net [trim_inst $to]]
  $input disconnect
  $input connect $new
  lappend ::trim_nets $old $new
  incr ::trim_edits
  puts "trim: $name moved from [$old getName] to [$new getName]"
}

# A buffer of the named master goes ahead of an instance's clock input, beside it, on a net of its
# own.
proc trim_delay_ahead {name master_name label} {
  set block [ord::get_db_block]
  set inst [trim_inst $name]
  set input [trim_input $inst]
  set feed [$input getNet]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "trim: no master $master_name"
  }
  set buffer [odb::dbInst_create $block $master $label]
  [$buffer findITerm A] connect $feed
  set net [odb::dbNet_create $block "${label}_net"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $input disconnect
  $input connect $net
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend ::trim_nets $feed
  incr ::trim_edits
  puts "trim: $master_name ahead of $name ($label)"
}

# The registers named leave a clock gate for a clone of it beside them, with the same clock, enable
# and test inputs.
proc trim_clone_gate {gate_name registers label} {
  set block [ord::get_db_block]
  set gate [trim_inst $gate_name]
  set output [[$gate findITerm GCLK] getNet]
  set sx 0.0
  set sy 0.0
  set moved {}
  foreach name $registers {
    set iterm [[trim_inst $name] findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne [$output getName]} {
      error "trim: $name/CLK is not on $gate_name's net [$output getName]"
    }
    lassign [iterm_xy $iterm] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
    lappend moved $iterm
  }
  set inst [odb::dbInst_create $block [$gate getMaster] $label]
  foreach input [$gate getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      [$inst findITerm [[$input getMTerm] getName]] connect [$input getNet]
      lappend ::trim_nets [$input getNet]
    }
  }
  # named apart from the gate (see clone_gate_for in flow/eco.tcl)
  set net [odb::dbNet_create $block "${label}_gclk"]
  $net setSigType CLOCK
  [$inst findITerm GCLK] connect $net
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $net
  }
  set count [llength $moved]
  $inst setLocation [expr {round($sx / $count)}] [expr {round($sy / $count)}]
  $inst setPlacementStatus PLACED
  lappend ::trim_nets $output
  incr ::trim_edits
  puts "trim: $count registers of $gate_name on a clone of it ($label)"
}

# A dummy load that the tree stage hung on a clock net to balance it leaves the block; its net
# loses that load's input capacitance.
proc trim_remove_load {name net_name} {
  set inst [trim_inst $name]
  set input [trim_input $inst]
  set net [$input getNet]
  if {[$net getName] ne $net_name} {
    error "trim: $name is on [$net getName], not on $net_name"
  }
  foreach iterm [$inst getITerms] {
    set other [$iterm getNet]
    if {$other ne "NULL" && [$other getName] ne $net_name && [llength [$other getITerms]] == 1} {
      odb::dbNet_destroy $other
    }
  }
  odb::dbInst_destroy $inst
  lappend ::trim_nets $net
  incr ::trim_edits
  puts "trim: $name taken off $net_name"
}

# Registers named leave their leaf for another leaf's net; the three nets are routed again.
proc trim_move_sinks {moves to} {
  set new [trim_output_net [trim_inst $to]]
  foreach {name from} $moves {
    set iterm [[trim_inst $name] findITerm CLK]
    set from_net [trim_output_net [trim_inst $from]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne [$from_net getName]} {
      error "trim: $name/CLK is not on $from's net [$from_net getName]"
    }
    $iterm disconnect
    $iterm connect $new
    lappend ::trim_nets $from_net
    incr ::trim_edits
    puts "trim: $name moved from [$from_net getName] to [$new getName]"
  }
  lappend ::trim_nets $new
}

proc trim_schedule_edits {} {
  # The crossbar, west of clkbuf_top_2_7 at (141.3, 163.9): clkbuf_top_1_9 at (65.3, 190.9) feeds
  # it over 103 um, and it feeds its west buffers back over 27 to 61 um. At the slow corner the
  # crossbar's registers below clkbuf_5_24_0 at (113.8, 197.4) come +18.3 to +21.6 ps late (leaves
  # 121 and 124) and those below clkbuf_5_25_0 at (113.8, 182.5) +14.3 to +16.4 ps (leaves 116, 118
  # and 120; +15.6 to +17.5 ps at the fast corner). Each of the two nets carries a CKINVDCx20 dummy
  # load of 11.5 fF that the tree stage hung on it, a third of its load; both leave the block.
  # Leaves 121 and 124 move to clkbuf_5_28_0 at (114.7, 211.7), below clkbuf_top_2_8, whose
  # buffers are clocked 10 to 20 ps before clkbuf_5_24_0 and which has no scheduled register below
  # it. Run trim-2 moved clkbuf_5_24_0 to clkbuf_top_2_8 instead: its leaves then came +1.4 to
  # +4.7 ps, but clkbuf_top_2_8's other registers came 8 ps later.
  trim_remove_load clkload18 clknet_5_24_0_clk_core_regs
  trim_remove_load clkload19 clknet_5_25_0_clk_core_regs
  trim_move_input clkbuf_leaf_121_clk_core_regs clkbuf_5_24_0_clk_core_regs clkbuf_5_28_0_clk_core_regs
  trim_move_input clkbuf_leaf_124_clk_core_regs clkbuf_5_24_0_clk_core_regs clkbuf_5_28_0_clk_core_regs
  # clkbuf_5_26_0's leaf 173 clocks crossbar registers 14.7 to 14.9 ps late at both corners (run
  # trim-4); its net carries an INVx11 dummy load of 6.1 fF, which leaves the block.
  trim_remove_load clkload20 clknet_5_26_0_clk_core_regs

  # The taps of bank 3 low, bank 6 low and bank pair 7 on clknet_macro_clk_core_0_leg2 are left
  # as the ECO made them. Each edit tried on that net routed it again, and the bank 7 pins came
  # later: 16.2 and 17.0 ps with a second leg for bank pair 7 (run trim-2), 28.3 and 29.8 ps with
  # bank 6 low on it too (run trim-3), 22.2 and 23.7 ps with bank 3 low on a leg of its own (run
  # trim-4), against 15.3 and 14.6 ps as the ECO left them (run release-12). A dummy load on
  # clk_core_regs, the register tree's root net, to make every register later than the macros was
  # tried instead (trials trim-6 and trim-7, runs/trim-6.rst): routed again without the trunk rule,
  # the net moved the register mean 11.8 and 13.7 ps later at the slow corner with 3.7 and 4.9 fF,
  # and 7 and 12 core-side macro pins then came more than 15 ps early.

  # The emulator receive FIFO's read clock, moved a level higher by the ECO, comes 18.7 ps early at
  # the slow corner and 0.4 ps early at the fast one. A BUFx3 SLVT ahead of its tap took 15.0 and
  # 8.0 ps at the two corners ahead of another FIFO tap in the ECO (run release-12, round 1); in
  # run trim-2 it left the pin -5.1 / +7.4 ps off.
  trim_delay_ahead tap_u_emu_rx_port_u_fifo_u_macro_rclk17008 BUFx3_ASAP7_75t_SL trim_macro_delay_0

  # The credit loop's latest registers. Scheduler entry 4's gate u_icg_5 at (69.3, 48.9) drives 21
  # registers, and its 11 west registers (x 59.9 to 63.8 um) are clocked 47 to 49 ps after it, at
  # +27 to +29.8 ps against the domain's mean; its near registers 41 ps after it. They take a clone
  # of the gate beside them, 1 to 2 um from clkbuf_5_0_0, which drives the gate (run trim-2: +11.4
  # to +12.1 ps). clkbuf_5_0_0's net, routed again for the clone, carries a CKINVDCx8 dummy load of
  # 4.7 fF, which leaves the block: in run trim-2 the net's other registers came 3 to 7 ps later.
  trim_remove_load clkload2 clknet_5_0_0_clk_core_regs
  set entry {u_stream_scheduler.g_entry\[4\].u_entry}
  set west {}
  foreach register {{state[1]$_DFF_P_} {in_order$_SDFF_PP0_} {ready_state[0]$_DFF_P_} {ready_state[1]$_DFF_P_}
                    {ready_state[2]$_DFF_P_} {ready_state[3]$_DFF_P_} {respond$_SDFFE_PN0P_} {release_due$_SDFF_PP0_}
                    {link_sense$_SDFFE_PN0P_} {final_sent$_SDFF_PP0_} {silent$_SDFFE_PN0P_}} {
    lappend west "$entry.[string map {[ \\[ ] \\]} $register]"
  }
  trim_clone_gate "$entry.u_gate.u_icg_5" $west trim_gate_0

  # The crossbar's latest registers (run release-13): u_tx_read.data bits 116 and 99 on leaf 204 and
  # bits 107 and 111 on leaf 205, both below clkbuf_driver_19, whose five leaves are clocked +10.5 to
  # +15.8 ps against the domain's mean at the slow corner, and up to +17.5 ps at the fast one. They
  # move to leaf 206 at (109.3, 116.1), 16 to 28 um south of them, whose 18 registers are clocked
  # -2.9 to +0.3 ps. The three leaf nets are routed again; no net above the leaves is touched.
  set moves {}
  foreach {bit leaf} {116 204 99 204 107 205 111 205} {
    lappend moves "u_staging_buffer.u_tx_read.data\\\[$bit\\\]\$_DFF_P_" clkbuf_leaf_${leaf}_clk_core_regs
  }
  trim_move_sinks $moves clkbuf_leaf_206_clk_core_regs
}
