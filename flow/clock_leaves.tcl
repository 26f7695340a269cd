# Leaf clock nets that reach far from their driver get a buffer beside their far sinks.
#
# A gated branch's tree is clustered over wherever its registers lie, and in run route-3 one
# scheduler entry's leaf net ran 58 um from its driver to three registers, whose clock pins then
# had 90 ps of slew at the typical corner against the limit of 60. Sinks further than
# leaf_reach_um from the driver, in Manhattan distance, move to a new buffer set at their centroid.
# A leaf that also carries one of the tree builder's dummy loads (an inverter whose output is open)
# is still a leaf: treated as a branch, one scheduler entry's leaf of 52 um kept 90.6 ps of
# clock-pin slew at the typical corner (run route-5) until the ECO split it.

proc dummy_load {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

proc far_leaf_sinks {net reach_dbu} {
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      # the tree builder's dummy loads drive nothing and stay where they are
      if {![$master isSequential] && [dummy_load $inst]} {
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

proc split_far_leaves {reach_um master_name} {
  set block [ord::get_db_block]
  set reach [expr {round($reach_um * [$block getDbUnitsPerMicron])}]
  set master [[ord::get_db] findMaster $master_name]
  set split 0
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set far [far_leaf_sinks $net $reach]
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
    set inst [odb::dbInst_create $block $master "clock_leaf_split_$split"]
    set out [odb::dbNet_create $block "clock_leaf_split_${split}_y"]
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

# Branch nets (a clock buffer driving clock buffers) whose loads lie further than reach_um from the
# driver get a second driver of the same master, fed from the same net and set at the centroid of
# the far loads, which move to it. The far loads keep their level in the tree. On sign-off's
# parasitics one fifth-level net of the core tree spanned 54 x 99 um and took 79 ps from its driver
# to its last leaf buffer, which put 300 registers at 390 to 410 ps against a median of 337 ps
# (run route-7).
set branch_reach_um 40

proc split_far_branches {reach_um} {
  set block [ord::get_db_block]
  set reach [expr {round($reach_um * [$block getDbUnitsPerMicron])}]
  set split 0
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver ""
    set loads {}
    set branch 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match "BUF*" [$master getName]] && ![dummy_load $inst]} {
          lappend loads $iterm
        } elseif {![$master isSequential] && [dummy_load $inst]} {
          continue
        } else {
          set branch 0
        }
      }
    }
    if {$driver eq "" || !$branch || [llength $loads] < 2} {
      continue
    }
    set driver_inst [$driver getInst]
    set driver_master [$driver_inst getMaster]
    if {![string match "BUF*" [$driver_master getName]]} {
      continue
    }
    set input ""
    foreach iterm [$driver_inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      continue
    }
    lassign [$driver getAvgXY] ok dx dy
    set far {}
    set sx 0
    set sy 0
    foreach iterm $loads {
      lassign [$iterm getAvgXY] ok x y
      if {abs($x - $dx) + abs($y - $dy) > $reach} {
        lappend far $iterm
        incr sx $x
        incr sy $y
      }
    }
    set n [llength $far]
    if {$n == 0 || $n == [llength $loads]} {
      continue
    }
    set inst [odb::dbInst_create $block $driver_master "clock_branch_split_$split"]
    set out [odb::dbNet_create $block "clock_branch_split_${split}_y"]
    $out setSigType CLOCK
    if {[$net getNonDefaultRule] ne "NULL"} {
      $out setNonDefaultRule [$net getNonDefaultRule]
    }
    [$inst findITerm A] connect $input
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $out
    }
    [$inst findITerm Y] connect $out
    $inst setLocation [expr {$sx / $n}] [expr {$sy / $n}]
    $inst setPlacementStatus PLACED
    puts "split [$net getName]: $n of [llength $loads] buffers beyond $reach_um um to [$inst getName]"
    incr split
    incr moved $n
  }
  puts "$split branch nets split, $moved buffers moved"
  return $split
}
