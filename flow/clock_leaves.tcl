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
      if {![$master isSequential] || [$master isBlock] || [string match "ICG*" [$master getName]]} {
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

# Clock gates at the leaf level
#
# The tree builder hangs the clock gates on a tree of their own and builds a tree below each gate
# over wherever its registers lie. In run route-23 the gate tree's root stood at (34, 112), 110 um
# north of the clock port, its branches ran back south to the scheduler entries beside the port,
# and below each entry's gate the tree builder built two or three more levels, so that the latest
# register lay ten cells below the port where an ungated one lies seven. Here each gate of the core
# is cloned once for each cluster of its registers, with the same clock, enable and test inputs,
# and set at the cluster's centre, where it drives the cluster in place of a leaf buffer. The tree
# builder's buffers below the gates and the gate tree above them are removed, and the gates join
# the register tree's leaves, so that gated and ungated registers lie at one depth.

# The core's gates drive their registers in place of a leaf buffer and load a leaf driver as one
# does (2.2 fF at the clock pin against a BUFx16f's 2.3 fF). ICGx8DC, at a BUFx16f's drive but
# 5.9 fF, slowed the south band's leaf drivers, and its registers came last (run tree-exp-4).
set leaf_gate_cell ICGx5_ASAP7_75t_SL

proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  error "clock tree: [$inst getName] has no clock input"
}

# groups of at most size sinks within reach of their centre, split by the median across the
# longer side of their box; each entry is {iterm x y}
proc split_sinks {sinks size reach} {
  set count [llength $sinks]
  set xs {}
  set ys {}
  foreach entry $sinks {
    lappend xs [lindex $entry 1]
    lappend ys [lindex $entry 2]
  }
  set cx [expr {[tcl::mathop::+ {*}$xs] / $count}]
  set cy [expr {[tcl::mathop::+ {*}$ys] / $count}]
  set far 0
  foreach x $xs y $ys {
    set far [expr {max($far, abs($x - $cx) + abs($y - $cy))}]
  }
  if {$count == 1 || ($count <= $size && $far <= $reach)} {
    return [list $sinks]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set parts [expr {max(2, int(ceil($count / double($size))))}]
  set cut [expr {max(1, round($count * ($parts / 2) / double($parts)))}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $size $reach] \
    [split_sinks [lrange $sorted $cut end] $size $reach]]
}

proc clone_clock_gates {port master_name size reach_um} {
  set block [ord::get_db_block]
  set reach [expr {round($reach_um * [$block getDbUnitsPerMicron])}]
  set master [[ord::get_db] findMaster $master_name]
  set port_net [[$block findBTerm $port] getNet]
  set originals {}
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[string match "ICG*" [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend originals $inst
    }
  }
  if {[llength $originals] == 0} {
    error "clock tree: no clock gate on $port"
  }
  set gates {}
  foreach gate $originals {
    set output [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks [list $iterm {*}[iterm_xy $iterm]]
      }
    }
    if {[llength $sinks] == 0} {
      error "clock tree: clock gate [$gate getName] drives nothing"
    }
    $gate swapMaster $master
    set index 0
    foreach group [split_sinks $sinks $size $reach] {
      set inst $gate
      if {$index > 0} {
        set inst [odb::dbInst_create $block $master "[$gate getName]_$index"]
        foreach iterm [$gate getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            [$inst findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
          }
        }
        set net [odb::dbNet_create $block "[$output getName]_$index"]
        $net setSigType CLOCK
        [$inst findITerm GCLK] connect $net
        foreach entry $group {
          [lindex $entry 0] disconnect
          [lindex $entry 0] connect $net
        }
      }
      set sx 0
      set sy 0
      foreach entry $group {
        incr sx [lindex $entry 1]
        incr sy [lindex $entry 2]
      }
      $inst setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
      $inst setPlacementStatus PLACED
      lappend gates $inst
      incr index
    }
  }
  puts "clock tree $port: [llength $originals] clock gates set to $master_name and cloned into [llength $gates], at most $size registers within $reach_um um each"
  return $gates
}

# The registers go straight onto their gate's output, and the gate tree above goes as far as it
# drives nothing else.
proc flatten_gated_branches {gates} {
  set block [ord::get_db_block]
  set removed 0
  set emptied {}
  foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    set cells {}
    set nets {}
    set sinks {}
    set todo [list $output]
    while {[llength $todo] > 0} {
      set net [lindex $todo 0]
      set todo [lrange $todo 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[string match "BUF*" [[$inst getMaster] getName]] || [string match "INV*" [[$inst getMaster] getName]]} {
          lappend cells $inst
          set next [[$inst findITerm Y] getNet]
          if {$next ne "NULL"} {
            lappend nets $next
            lappend todo $next
          }
        } else {
          lappend sinks $iterm
        }
      }
    }
    foreach iterm $sinks {
      if {[$iterm getNet] ne $output} {
        $iterm disconnect
        $iterm connect $output
      }
    }
    foreach inst $cells {
      odb::dbInst_destroy $inst
      incr removed
    }
    foreach net $nets {
      odb::dbNet_destroy $net
    }
    set input [[$gate findITerm CLK] getNet]
    if {$input ne "NULL"} {
      lappend emptied [$input getName]
      [$gate findITerm CLK] disconnect
    }
  }

  set pruned 0
  while {[llength $emptied] > 0} {
    set name [lindex $emptied 0]
    set emptied [lrange $emptied 1 end]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set dummies {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        if {[dummy_load [$iterm getInst]]} {
          lappend dummies [$iterm getInst]
        } else {
          incr loads
        }
      }
    }
    set driver [net_driver $net]
    if {$loads > 0 || $driver eq "" || ![string match "BUF*" [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    foreach inst $dummies {
      odb::dbInst_destroy $inst
    }
    set inst [$driver getInst]
    set above [driver_input_net $inst]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr pruned
    if {$above ne ""} {
      lappend emptied [$above getName]
    }
  }
  puts "clock tree: $removed buffers below [llength $gates] clock gates and $pruned buffers of the gate tree removed"
}
