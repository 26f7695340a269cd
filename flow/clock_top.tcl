# The core tree above its leaf drivers, and the trunk from the clock port to the register root.
#
# On sign-off's parasitics of run route-16 the register tree's first buffer came 176 ps after the
# port, through four buffers whose stages took 30 to 61 ps, each loaded by more than the next
# stage: the port buffer by the gate tree's root 110 um away, the root by five branch buffers.
# The tree builder's upper levels then ran from the root at (109, 127) to buffers up to 70 um off
# the line towards their sinks, and the branches repeated into the north band took up to 96 ps
# on one wire.

set register_top balanced
set trunk_built 1
set trunk_buffer BUFx24_ASAP7_75t_SL
# At 90 um a root 1.75 um further north took a third stage and 6 ps (run supply-1).
set trunk_spacing_um 92
set top_buffer BUFx24_ASAP7_75t_SL
# Splits of the tree above the leaf drivers, from the root down. A root that split four ways drove
# four wires of about 100 um and took 45 ps at the fast corner on placement parasitics, twice the
# stages below it, where splitting two ways first took the latest register 19 ps earlier.
set top_fanouts {2 4 4}

# A buffer stands where it is wanted unless that is on a macro, and then just off the macro's
# nearest edge. Snapped to the nearest register leaf instead, the root of the tree above the leaf
# drivers stood 35 um from the centre of its children, and its branches took 63 to 84 ps.
proc legal_spot {spots x y} {
  set block [ord::get_db_block]
  set margin [expr {round(($::macro_halo + 1.0) * [$block getDbUnitsPerMicron])}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
      continue
    }
    set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
    lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
  }
  set core [$block getCoreArea]
  if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} {
    return [nearest_location $spots $x $y]
  }
  return [list [expr {round($x)}] [expr {round($y)}]]
}

proc net_load {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getInst]
    }
  }
  error "clock top: [$net getName] has no load"
}

proc clock_inst_at {name master_name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc move_input {inst net} {
  set input [$inst findITerm A]
  if {$input eq "NULL"} {
    error "clock top: [$inst getName] has no input A"
  }
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
}

# The leaf drivers get a new tree above them. Each node splits its drivers by the median across
# the longer side of their box into groups of equal count, so that every driver lies the same
# number of levels below the root, and each node's buffer stands at the centre of its children's
# box, so that the wires from one buffer to its children are of similar length.
proc split_drivers {drivers parts} {
  if {$parts <= 1 || [llength $drivers] <= 1} {
    return [list $drivers]
  }
  set xs {}
  set ys {}
  foreach driver $drivers {
    lassign [$driver getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach driver $drivers {
    lappend keyed [list [lindex [$driver getLocation] $index] $driver]
  }
  set sorted {}
  foreach pair [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $pair 1]
  }
  set half [expr {$parts / 2}]
  set cut [expr {round([llength $sorted] * $half / double($parts))}]
  return [concat [split_drivers [lrange $sorted 0 [expr {$cut - 1}]] $half] \
    [split_drivers [lrange $sorted $cut end] [expr {$parts - $half}]]]
}

proc box_centre {insts} {
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]]
}

proc driver_loads {drivers} {
  set loads {}
  foreach driver $drivers {
    foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
  }
  return $loads
}

proc build_top_node {drivers spots level} {
  global top_fanouts top_buffer top_count top_name
  set fanout [lindex $top_fanouts [expr {min($level, [llength $top_fanouts] - 1)}]]
  if {[llength $drivers] <= $fanout || $level >= [llength $top_fanouts] - 1} {
    set children $drivers
  } else {
    set children {}
    foreach group [split_drivers $drivers $fanout] {
      lappend children [build_top_node $group $spots [expr {$level + 1}]]
    }
  }
  lassign [box_centre $children] x y
  lassign [legal_spot $spots $x $y] x y
  set buffer [clock_inst_at "clkbuf_top_${level}_${top_count}_$top_name" $top_buffer $x $y]
  set net [clock_net "clknet_top_${level}_${top_count}_$top_name"]
  incr top_count
  [$buffer findITerm Y] connect $net
  foreach child $children {
    move_input $child $net
  }
  return $buffer
}

proc build_register_top {root_name drivers} {
  global top_count top_name top_fanouts
  set top_name $root_name
  set block [ord::get_db_block]
  set root_net [$block findNet $root_name]
  set root [net_load $root_net]

  # the tree builder's levels between the root and the leaf drivers
  set stop [dict create]
  foreach driver $drivers {
    dict set stop [$driver getName] 1
  }
  set upper {}
  set dummies {}
  set others {}
  set todo [list [[$root findITerm Y] getNet]]
  while {[llength $todo] > 0} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $stop [$inst getName]]} {
        continue
      }
      if {[dummy_load $inst]} {
        lappend dummies $inst
      } elseif {[string match "BUF*" [[$inst getMaster] getName]]} {
        lappend upper $inst
        lappend todo [[$inst findITerm Y] getNet]
      } else {
        lappend others $inst
      }
    }
  }
  if {[llength $others] > 0} {
    error "clock top: [llength $others] sinks above the leaf drivers of $root_name, first [[lindex $others 0] getName]"
  }

  set spots [driver_loads $drivers]
  set top_count 0
  set root_output [[$root findITerm Y] getNet]
  foreach driver $drivers {
    [$driver findITerm A] disconnect
  }
  foreach inst [concat $upper $dummies] {
    set output [$inst findITerm Y]
    set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && $net ne $root_output && [llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }

  set children {}
  foreach group [split_drivers $drivers [lindex $top_fanouts 0]] {
    lappend children [build_top_node $group $spots 1]
  }
  foreach child $children {
    [$child findITerm A] connect $root_output
  }
  lassign [box_centre $children] x y
  lassign [legal_spot $spots $x $y] x y
  $root setLocation $x $y
  $root setPlacementStatus PLACED
  puts "clock top $root_name: [llength $upper] buffers and [llength $dummies] dummy loads of the tree builder replaced by $top_count buffers over [llength $drivers] leaf drivers, root at ([odb_microns $x], [odb_microns $y])"
  return $root
}

# The trunk: stages of trunk_spacing_um along the path from the port buffer north, then east, to
# the register root. The buffer that feeds the root is the last stage, since set beside the root
# it cost a buffer delay of its own. The gate tree's root
# hangs on the trunk net whose driver is nearest, and every trunk net takes the trunk rule.
proc build_trunk {port_name root rule} {
  global trunk_buffer trunk_spacing_um
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port_loads [[[$block findBTerm $port_name] getNet] getITerms]
  if {[llength $port_loads] != 1} {
    error "clock top: $port_name does not drive one port buffer"
  }
  set port_buffer [[lindex $port_loads 0] getInst]
  set port_net [[$port_buffer findITerm Y] getNet]
  set feed [[net_driver [driver_input_net $root]] getInst]

  # wire buffers of the tree builder between the port buffer and the feed go
  set removed 0
  while {[driver_input_net $feed] ne $port_net} {
    set net [driver_input_net $feed]
    set driver [net_driver $net]
    if {$driver eq "" || [$driver getInst] eq $port_buffer} {
      error "clock top: [$feed getName] is not below the port buffer of $port_name"
    }
    set wire [$driver getInst]
    while {[driver_input_net $wire] ne $port_net} {
      set wire [[net_driver [driver_input_net $wire]] getInst]
    }
    set output [[$wire findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        set load [$iterm getInst]
        $iterm disconnect
        [$load findITerm [[$iterm getMTerm] getName]] connect $port_net
      }
    }
    odb::dbInst_destroy $wire
    odb::dbNet_destroy $output
    incr removed
  }
  set others {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $feed} {
      lappend others [$iterm getInst]
    }
  }

  set spots [leaf_buffers [$block findNet "${port_name}_regs"]]
  if {[llength $spots] == 0} {
    error "clock top: no leaf buffers on ${port_name}_regs"
  }
  lassign [$port_buffer getLocation] x0 y0
  lassign [$root getLocation] x1 y1
  set feed_x [expr {$x1 - 3 * $dbu}]
  set length [expr {abs($y1 - $y0) + abs($feed_x - $x0)}]
  set stages [expr {max(1, int(ceil($length / double($trunk_spacing_um * $dbu))))}]
  set step [expr {$length / double($stages)}]

  set nets [list $port_net]
  set repeaters {}
  set feed_spot [legal_spot $spots $feed_x $y1]
  for {set stage 1} {$stage < $stages} {incr stage} {
    set along [expr {$stage * $step}]
    set rise [expr {abs($y1 - $y0)}]
    if {$along <= $rise} {
      set x $x0
      set y [expr {$y0 + ($y1 >= $y0 ? 1 : -1) * $along}]
    } else {
      set x [expr {$x0 + ($feed_x >= $x0 ? 1 : -1) * ($along - $rise)}]
      set y $y1
    }
    # the feed of the register root is the last stage
    if {$stage == $stages - 1} {
      set feed_spot [legal_spot $spots $x $y]
      break
    }
    lassign [legal_spot $spots $x $y] x y
    set repeater [clock_inst_at "clkbuf_trunk_${port_name}_$stage" $trunk_buffer $x $y]
    set net [clock_net "clknet_trunk_${port_name}_$stage"]
    [$repeater findITerm A] connect [lindex $nets end]
    [$repeater findITerm Y] connect $net
    lappend nets $net
    lappend repeaters $repeater
  }
  move_input $feed [lindex $nets end]
  $feed setLocation {*}$feed_spot
  $feed setPlacementStatus PLACED

  # the gate tree and any other load of the port net to the nearest trunk driver
  set drivers [concat [list $port_buffer] $repeaters]
  foreach inst $others {
    lassign [$inst getLocation] x y
    set best 0
    set best_distance 1e12
    set index 0
    foreach candidate $drivers {
      lassign [$candidate getLocation] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    move_input $inst [lindex $nets $best]
  }
  foreach net [concat $nets [list [[$feed findITerm Y] getNet]]] {
    $net setNonDefaultRule $rule
  }
  puts [format "trunk %s: %d repeaters over %.1f um from the port buffer to %s, %d loads moved to trunk nets, %d wire buffers removed" \
    $port_name [llength $repeaters] [odb_microns $length] [$feed getName] [llength $others] $removed]
  return $nets
}

# trunk arrivals at the slow corner on placement parasitics
proc report_trunk {port_name root} {
  set block [ord::get_db_block]
  set chain {}
  set inst $root
  while {1} {
    lappend chain $inst
    set net [driver_input_net $inst]
    if {$net eq "" || [net_driver $net] eq ""} {
      break
    }
    set inst [[net_driver $net] getInst]
  }
  foreach inst [lreverse $chain] {
    lassign [$inst getLocation] x y
    puts [format "trunk %s: %-32s %-22s at (%5.1f, %5.1f) output %.1f ps" $port_name [$inst getName] \
      [[$inst getMaster] getName] [odb_microns $x] [odb_microns $y] [pin_arrival "[$inst getName]/Y"]]
  }
}
