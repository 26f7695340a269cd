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

proc reembed_tree {root_name capacity rounds} {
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
  foreach parent [lsort -unique $parents] {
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
  foreach driver $drivers {
    set input [driver_input_net $driver]
    set parent [[net_driver $input] getInst]
    lassign [$driver getLocation] x y
    lassign [$parent getLocation] px py
    if {abs($x - $px) + abs($y - $py) <= $reach} {
      continue
    }
    set location [nearest_location $spots [expr {($x + $px) / 2}] [expr {($y + $py) / 2}]]
    set repeater [odb::dbInst_create $block $master "clkbuf_repeat_$count"]
    set net [odb::dbNet_create $block "clknet_repeat_$count"]
    $net setSigType CLOCK
    [$repeater findITerm A] connect $input
    [$repeater findITerm Y] connect $net
    set load [$driver findITerm A]
    $load disconnect
    $load connect $net
    $repeater setLocation {*}$location
    $repeater setPlacementStatus PLACED
    incr count
  }
  puts "clock tree: $count repeaters on wires longer than $reach_um um into leaf drivers"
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
      set input [$leaf findITerm A]
      if {[$input getNet] ne $net} {
        $input disconnect
        $input connect $net
        incr rehung
      }
    }
  }
  puts "clock tree $root_name: $moved drivers moved, $rehung of [llength $leaves] loads hung on another driver"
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
