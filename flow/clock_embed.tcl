# Leaf drivers of the register tree follow their leaves.
#
# The tree builder splits the registers in halves down to its fifth level and then hangs each leaf
# buffer on a fifth-level buffer of its half. Where the halves have holes (the macro columns) or no
# branch at all (the north band), leaf nets reached 138 um from their driver in run route-8, mostly
# on M2 and M3, and their 275 registers came 60 to 70 ps after the median. Here each leaf buffer is
# hung on the nearest leaf driver with room, and each driver moves to the middle of its leaves, a
# few rounds over. A driver that ends up far from its own driver gets a repeater halfway, since
# the wire to a driver moved into the north band took 94 ps on global-route parasitics. Treating
# the levels above in the same way made the tree 30 ps later.
#
# The repeater takes the place of the level that it bridges: it is driven from the net that feeds
# the far driver's own driver, so that the far branch keeps the depth of the near ones. Hung below
# that driver, as in run route-11, the five repeated branches came a level late, and the core's
# 680 latest registers (330 to 368 ps at the slow corner on sign-off's parasitics) were all behind
# a repeater. A driver whose net gains one such branch is set to the larger size. Where one driver
# would gain several, each of them takes a branch buffer of its own beside that driver's driver, fed
# from the net above it. Hung on one driver, the north band's five repeated branches loaded it so
# that its wires into them took 70 ps, and its registers still came last, 355 to 383 ps on
# global-route parasitics (run tree-exp, try 8); on one branch buffer for all five, the wires took
# 187 ps (run route-14, stopped after the tree).
set repeater_driver_master BUFx24_ASAP7_75t_SL
# A leaf goes over its nearest driver's capacity rather than this much further away, and each driver
# is planned with this many loads to spare (reembed_tree).
set leaf_overflow_um 30
set driver_spare 3
set branch_buffer_master BUFx24_ASAP7_75t_SL

# Instances once each, in the order of their names. Sorted as handle strings, which spell memory
# addresses, the leaf drivers came in another order in each session, and two tree stages run on a
# byte-equal placed database gave other trees (run release-5).
proc unique_by_name {insts} {
  set named {}
  foreach inst $insts {
    dict set named [$inst getName] $inst
  }
  set ordered {}
  foreach name [lsort [dict keys $named]] {
    lappend ordered [dict get $named $name]
  }
  return $ordered
}

proc reembed_tree {root_name capacity rounds {extra {}}} {
  set block [ord::get_db_block]
  set root [$block findNet $root_name]
  if {$root eq "NULL"} {
    error "clock tree: no net $root_name"
  }
  # Leaf buffers that also drive leaf buffers (through a dummy load of the tree builder) are
  # drivers, and only drivers of the most common level move.
  set found [leaf_buffers $root]
  set parents {}
  foreach leaf $found {
    set parent [net_driver [driver_input_net $leaf]]
    if {$parent ne "" && [string match "BUF*" [[[$parent getInst] getMaster] getName]]} {
      lappend parents [$parent getInst]
    }
  }
  set levels {}
  foreach parent [unique_by_name $parents] {
    dict lappend levels [tree_level [driver_input_net $parent]] $parent
  }
  set drivers {}
  dict for {level members} $levels {
    if {[llength $members] > [llength $drivers]} {
      set drivers $members
    }
  }
  set leaves {}
  foreach leaf $found {
    set parent [net_driver [driver_input_net $leaf]]
    if {[lsearch -exact $parents $leaf] < 0 && $parent ne "" && [lsearch -exact $drivers [$parent getInst]] >= 0} {
      lappend leaves $leaf
    }
  }

  # The clock gates join the leaves, and the tree gets a driver more for each capacity's worth of
  # them, seeded on the leaf farthest from any driver. Shared among the tree builder's 32 drivers
  # at up to 14 loads each, the gates drew the drivers into the south band, and the registers
  # behind the north band's longer driver nets came last (run tree-exp-4).
  set leaves [concat $leaves $extra]
  # Each driver is planned for driver_spare loads fewer than its capacity, so that the south band,
  # where the gates crowd, finds room near by: planned at the full capacity, the greedy assignment
  # sent the last leaves to far drivers (run tree-exp-5).
  set needed [expr {int(ceil([llength $leaves] / double($capacity - $::driver_spare)))}]
  set master [[lindex $drivers 0] getMaster]
  set added 0
  while {[llength $drivers] < $needed} {
    set seed ""
    set seed_distance -1
    foreach leaf $leaves {
      lassign [$leaf getLocation] x y
      set nearest 1e12
      foreach driver $drivers {
        lassign [$driver getLocation] dx dy
        set nearest [expr {min($nearest, abs($x - $dx) + abs($y - $dy))}]
      }
      if {$nearest > $seed_distance} {
        set seed_distance $nearest
        set seed $leaf
      }
    }
    set driver [odb::dbInst_create $block $master "clkbuf_driver_${added}_$root_name"]
    set net [odb::dbNet_create $block "clknet_driver_${added}_$root_name"]
    $net setSigType CLOCK
    [$driver findITerm Y] connect $net
    $driver setLocation {*}[$seed getLocation]
    $driver setPlacementStatus PLACED
    lappend drivers $driver
    incr added
  }
  if {$added > 0} {
    puts "clock tree $root_name: $added leaf drivers added for [llength $extra] clock gates"
  }

  reembed_level $root_name $leaves $drivers $capacity $rounds
  return $drivers
}

# repeaters on long wires into moved drivers
proc repeat_far_drivers {drivers reach_um master_name} {
  set block [ord::get_db_block]
  set reach [expr {round($reach_um * [$block getDbUnitsPerMicron])}]
  set master [[ord::get_db] findMaster $master_name]
  # legal spots: beside the leaf buffers, which stand among the registers
  set spots {}
  foreach driver $drivers {
    foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend spots [$iterm getInst]
      }
    }
  }
  set count 0
  set lifted 0
  set gained {}
  foreach driver $drivers {
    set input [driver_input_net $driver]
    set parent [[net_driver $input] getInst]
    lassign [$driver getLocation] x y
    lassign [$parent getLocation] px py
    if {abs($x - $px) + abs($y - $py) <= $reach} {
      continue
    }
    # the net above the parent, unless the parent is the tree's first buffer
    set feed $input
    set above [driver_input_net $parent]
    if {$above ne "" && [net_driver $above] ne "" && [string match "BUF*" [[[[net_driver $above] getInst] getMaster] getName]]} {
      set feed $above
      dict lappend gained [[net_driver $above] getInst] $parent
      incr lifted
    }
    set location [nearest_location $spots [expr {($x + $px) / 2}] [expr {($y + $py) / 2}]]
    set repeater [odb::dbInst_create $block $master "clkbuf_repeat_$count"]
    set net [odb::dbNet_create $block "clknet_repeat_$count"]
    $net setSigType CLOCK
    [$repeater findITerm A] connect $feed
    [$repeater findITerm Y] connect $net
    set load [$driver findITerm A]
    $load disconnect
    $load connect $net
    $repeater setLocation {*}$location
    $repeater setPlacementStatus PLACED
    incr count
  }
  set parents {}
  foreach members [dict values $gained] {
    lappend parents {*}$members
  }
  # several branches gained by one driver move to a branch buffer beside its driver
  set branches 0
  set branch_master [[ord::get_db] findMaster $::branch_buffer_master]
  foreach grand [dict keys $gained] {
    if {[llength [dict get $gained $grand]] < 2} {
      continue
    }
    set upper_net [driver_input_net $grand]
    set upper [net_driver $upper_net]
    if {$upper eq "" || ![string match "BUF*" [[[$upper getInst] getMaster] getName]]} {
      continue
    }
    set top_net [driver_input_net [$upper getInst]]
    if {$top_net eq "" || [net_driver $top_net] eq ""} {
      continue
    }
    set grand_net [[$grand findITerm Y] getNet]
    set repeated {}
    foreach iterm [$grand_net getITerms] {
      if {[$iterm isInputSignal] && [string match "clkbuf_repeat_*" [[$iterm getInst] getName]]} {
        lappend repeated $iterm
      }
    }
    foreach iterm $repeated {
      set branch [odb::dbInst_create $block $branch_master "clkbuf_branch_$branches"]
      set branch_net [odb::dbNet_create $block "clknet_branch_$branches"]
      $branch_net setSigType CLOCK
      [$branch findITerm A] connect $top_net
      [$branch findITerm Y] connect $branch_net
      $branch setLocation {*}[[$upper getInst] getLocation]
      $branch setPlacementStatus PLACED
      $iterm disconnect
      $iterm connect $branch_net
      incr branches
    }
    puts "clock tree: [llength $repeated] repeated branches of [$grand getName] on branch buffers beside [[$upper getInst] getName]"
    dict unset gained $grand
  }
  # a parent left without loads goes, and a driver that gained a branch is set to the larger size
  set removed 0
  foreach parent [unique_by_name $parents] {
    set output [[$parent findITerm Y] getNet]
    set loads 0
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $parent
      odb::dbNet_destroy $output
      incr removed
    }
  }
  set big [[ord::get_db] findMaster $::repeater_driver_master]
  set resized 0
  foreach driver [dict keys $gained] {
    if {[[$driver getMaster] getName] ne $::repeater_driver_master} {
      $driver swapMaster $big
      incr resized
    }
  }
  puts "clock tree: $count repeaters on wires longer than $reach_um um into leaf drivers, $lifted of them a level up, $branches branch buffers ($removed parents left empty and removed, $resized drivers resized)"
}

proc reembed_level {root_name leaves drivers capacity rounds} {
  set block [ord::get_db_block]
  set count [llength $drivers]
  if {$count < 2 || [llength $leaves] > $count * $capacity} {
    error "clock tree: [llength $leaves] loads on $count drivers of $root_name"
  }

  foreach driver $drivers {
    set position($driver) [$driver getLocation]
  }
  foreach leaf $leaves {
    set spot($leaf) [$leaf getLocation]
  }

  for {set round 0} {$round < $rounds} {incr round} {
    set overflowed 0
    # nearest driver with room, closest pairs first
    set pairs {}
    foreach leaf $leaves {
      lassign $spot($leaf) x y
      foreach driver $drivers {
        lassign $position($driver) dx dy
        lappend pairs [list [expr {abs($x - $dx) + abs($y - $dy)}] $leaf $driver]
      }
    }
    array unset owner
    array unset load
    foreach driver $drivers {
      set load($driver) {}
    }
    foreach pair [lsort -integer -index 0 $pairs] {
      lassign $pair distance leaf driver
      if {[info exists owner($leaf)] || [llength $load($driver)] >= $capacity} {
        continue
      }
      set owner($leaf) $driver
      lappend load($driver) $leaf
    }

    # A leaf whose nearest drivers are full would go to any driver with room, however far: in
    # run release-5's first build a leaf driver took leaves up to 128 um apart, and its far leaf
    # buffer's stage took 99 ps at the tree stage. A leaf that would lie more than
    # leaf_overflow_um further from its driver than from its nearest driver goes to its nearest
    # driver over the capacity instead.
    set limit [expr {$::leaf_overflow_um * [$block getDbUnitsPerMicron]}]
    foreach leaf $leaves {
      lassign $spot($leaf) x y
      set nearest ""
      set nearest_distance 1e12
      foreach driver $drivers {
        lassign $position($driver) dx dy
        set distance [expr {abs($x - $dx) + abs($y - $dy)}]
        if {$distance < $nearest_distance} {
          set nearest_distance $distance
          set nearest $driver
        }
      }
      lassign $position($owner($leaf)) dx dy
      if {abs($x - $dx) + abs($y - $dy) > $nearest_distance + $limit} {
        set old $owner($leaf)
        set index [lsearch -exact $load($old) $leaf]
        set load($old) [lreplace $load($old) $index $index]
        set owner($leaf) $nearest
        lappend load($nearest) $leaf
        incr overflowed
      }
    }

    # a driver left without loads takes its nearest one from a driver that has two or more
    foreach driver $drivers {
      if {[llength $load($driver)] > 0} {
        continue
      }
      lassign $position($driver) dx dy
      set best ""
      set best_distance 1e12
      foreach leaf $leaves {
        if {[llength $load($owner($leaf))] < 2} {
          continue
        }
        lassign $spot($leaf) x y
        set distance [expr {abs($x - $dx) + abs($y - $dy)}]
        if {$distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
      set old $owner($best)
      set index [lsearch -exact $load($old) $best]
      set load($old) [lreplace $load($old) $index $index]
      set owner($best) $driver
      lappend load($driver) $best
    }

    # each driver to the middle of its leaves
    foreach driver $drivers {
      set sx 0
      set sy 0
      foreach leaf $load($driver) {
        lassign $spot($leaf) x y
        incr sx $x
        incr sy $y
      }
      set n [llength $load($driver)]
      set position($driver) [list [expr {$sx / $n}] [expr {$sy / $n}]]
    }
  }

  # A middle that falls on a macro moves to the nearest of its leaves.
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set moved 0
  set rehung 0
  foreach driver $drivers {
    lassign $position($driver) dx dy
    foreach box $macros {
      if {$dx >= [$box xMin] - 2000 && $dx <= [$box xMax] + 2000 && $dy >= [$box yMin] - 2000 && $dy <= [$box yMax] + 2000} {
        set best_distance 1e12
        foreach leaf $load($driver) {
          lassign $spot($leaf) x y
          set distance [expr {abs($x - $dx) + abs($y - $dy)}]
          if {$distance < $best_distance} {
            set best_distance $distance
            set position($driver) [list $x $y]
          }
        }
        break
      }
    }
    lassign $position($driver) dx dy
    $driver setLocation $dx $dy
    $driver setPlacementStatus PLACED
    incr moved

    set net [[$driver findITerm Y] getNet]
    foreach leaf $load($driver) {
      set input [clock_input $leaf]
      if {[$input getNet] ne $net} {
        if {[$input getNet] ne "NULL"} {
          $input disconnect
        }
        $input connect $net
        incr rehung
      }
    }
  }
  set widest 0
  foreach driver $drivers {
    lassign $position($driver) dx dy
    foreach leaf $load($driver) {
      lassign $spot($leaf) x y
      set widest [expr {max($widest, abs($x - $dx) + abs($y - $dy))}]
    }
  }
  puts "clock tree $root_name: $moved drivers moved, $rehung of [llength $leaves] loads hung on another driver, $overflowed over capacity in the last round, farthest leaf [format %.1f [expr {$widest / double([$block getDbUnitsPerMicron])}]] um from its driver"
}

# A buffer at the clock port, so that the port's driver sees one short net.
proc buffer_clock_port {port master_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set pins {}
  foreach iterm [[$bterm getNet] getITerms] {
    lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [odb_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [odb_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  # one row in from the pin, on the die's south edge
  set die [$block getDieArea]
  set y [expr {max($y, [odb_microns [$die yMin]] + 2.0)}]
  insert_buffer -buffer_cell $master_name -load_pins $pins -location [list $x $y] \
    -buffer_name "clkbuf_port_$port" -net_name "clknet_port_$port"
  puts "$port: root buffer $master_name at ($x, $y) for [llength $pins] loads"
}
