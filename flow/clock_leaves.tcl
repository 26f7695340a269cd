# Leaf clock nets that reach far from their driver get a buffer beside their far sinks.
#
# A gated branch's tree is clustered over wherever its registers lie, and in run route-3 one
# scheduler entry's leaf net ran 58 um from its driver to three registers, whose clock pins then
# had 90 ps of slew at the typical corner against the limit of 60. Sinks further than
# leaf_reach_um from the driver, in Manhattan distance, move to a new buffer set at their centroid.
# Hung below the leaf buffer, the new buffer left its sinks 32 ps after the others. A leaf that
# also carries a dummy load of the tree builder is still a leaf: skipped, one scheduler entry's
# leaf of 52 um kept 90.6 ps of clock-pin slew at the typical corner (run route-5).

# the tree builder's dummy loads drive nothing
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
      # dummy loads stay where they are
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

proc split_far_leaves {reach_um master_name prefix hang} {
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
    set inst [odb::dbInst_create $block $master "${prefix}_$split"]
    set out [odb::dbNet_create $block "${prefix}_${split}_y"]
    $out setSigType CLOCK
    # beside the leaf buffer, on the net that feeds it, the far sinks keep their depth
    set source $net
    if {$hang eq "beside"} {
      set driver [net_driver $net]
      if {$driver ne "" && [string match "BUF*" [[[$driver getInst] getMaster] getName]]} {
        set source [driver_input_net [$driver getInst]]
      }
    }
    [$inst findITerm A] connect $source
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
