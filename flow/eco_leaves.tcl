# Far clock leaves at the ECO stage. This is the tree stage's split (flow/clock_leaves.tcl) with
# one difference: a leaf that also carries one of the tree builder's dummy loads (an inverter
# whose output is open) is still a leaf here. The tree stage treats such a net as a branch and
# leaves it alone, so one scheduler entry's leaf of 52 um kept 90.6 ps of clock-pin slew at the
# typical corner (run route-5). The tree stage keeps its own version until the tree is next built,
# since a change to it redoes the tree and every stage after it.
#
# At 45 um the ECO left one leaf with 75.1 ps of clock-pin slew at the typical corner (run
# route-6), so the reach is 35 um. A split sink is clocked later by about a buffer's delay, and
# flow/eco_hold.tcl lists the data pins of the sinks to be split with that allowance, since its
# hold lists are taken before the split (run route-6: -0.4 ps on one such register).
set eco_leaf_reach_um 35
set eco_split_allowance_ps 15

proc eco_dummy_load {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

proc eco_far_leaf_sinks {net reach_dbu} {
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      # the tree builder's dummy loads drive nothing and stay where they are
      if {![$master isSequential] && [eco_dummy_load $inst]} {
        continue
      }
      # leaves only: a net that feeds another buffer or a gate is a branch
      # and not the macro taps, which the schedule builds
      if {![$master isSequential] || [$master isBlock]} {
        return {}
      }
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || [llength [$net getBTerms]] > 0} {
    return {}
  }
  lassign [$driver getAvgXY] ok dx dy
  set far {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] ok x y
    if {abs($x - $dx) + abs($y - $dy) > $reach_dbu} {
      lappend far $iterm
    }
  }
  return $far
}

proc eco_split_far_leaves {reach_um master_name prefix} {
  set block [ord::get_db_block]
  set reach [expr {round($reach_um * [$block getDbUnitsPerMicron])}]
  set master [[ord::get_db] findMaster $master_name]
  set split 0
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set far [eco_far_leaf_sinks $net $reach]
    if {[llength $far] == 0} {
      continue
    }
    set sx 0
    set sy 0
    foreach iterm $far {
      lassign [$iterm getAvgXY] ok x y
      incr sx $x
      incr sy $y
    }
    set n [llength $far]
    set inst [odb::dbInst_create $block $master "${prefix}_$split"]
    set out [odb::dbNet_create $block "${prefix}_${split}_y"]
    $out setSigType CLOCK
    [$inst findITerm A] connect $net
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $out
    }
    [$inst findITerm Y] connect $out
    $inst setLocation [expr {$sx / $n}] [expr {$sy / $n}]
    $inst setPlacementStatus PLACED
    puts "split [$net getName]: $n sinks beyond $reach_um um to [$inst getName]"
    incr split
    incr moved $n
  }
  puts "$split leaf nets split, $moved sinks moved"
  return $split
}
