# flow/views.tcl sources this with the routed block loaded; alone it reads the final database.
if {![info exists build_dir]} {
  source flow/settings.tcl
}
if {[[ord::get_db] getChip] eq "NULL"} {
  read_db [expr {[info exists ::env(LAYOUT)] ? $::env(LAYOUT) : "$build_dir/final/uasp.odb"}]
}
set abstract_lef $build_dir/views/uasp.lef
set abstract_raw $build_dir/reports/abstract_raw.lef
set abstract_new $build_dir/reports/abstract_new.lef
set abstract_report $build_dir/reports/abstract_pins.rpt
file mkdir $build_dir/views $build_dir/reports

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set notch [list [$die xMin] [$die yMin] [expr {[$die xMin] + round($pll_keepout * $dbu)}] \
  [expr {[$die yMin] + round($pll_keepout * $dbu)}]]

# raw abstract
# The keep-out's own obstructions stand on every layer, M8, M9 and Pad included, and would mark those
# layers as used. They are taken off for the write and put back after it.
set keepout_shapes {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] < [lindex $notch 0] || [$box yMin] < [lindex $notch 1]
      || [$box xMax] > [lindex $notch 2] || [$box yMax] > [lindex $notch 3]} {
    continue
  }
  lappend keepout_shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbObstruction_destroy $obstruction
}
write_abstract_lef -bloat_occupied_layers $abstract_raw
foreach shape $keepout_shapes {
  odb::dbObstruction_create $block {*}$shape
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# A rectangle less a set of holes, as rectangles: vertical slabs at every hole edge, each cut by the
# holes that span it, and neighbouring slabs with the same cuts merged.
proc subtract {rect holes} {
  lassign $rect x0 y0 x1 y1
  set cuts {}
  set edges [list $x0 $x1]
  foreach hole $holes {
    if {![overlap $rect $hole]} {
      continue
    }
    lassign $hole hx0 hy0 hx1 hy1
    set hole [list [expr {max($hx0, $x0)}] [expr {max($hy0, $y0)}] [expr {min($hx1, $x1)}] [expr {min($hy1, $y1)}]]
    lappend cuts $hole
    lappend edges [lindex $hole 0] [lindex $hole 2]
  }
  if {[llength $cuts] == 0} {
    return [list $rect]
  }
  set edges [lsort -integer -unique $edges]
  set slabs {}
  for {set index 0} {$index < [llength $edges] - 1} {incr index} {
    set left [lindex $edges $index]
    set right [lindex $edges $index+1]
    set spans {}
    foreach hole $cuts {
      lassign $hole hx0 hy0 hx1 hy1
      if {$hx0 <= $left && $hx1 >= $right} {
        lappend spans [list $hy0 $hy1]
      }
    }
    set free {}
    set bottom $y0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span low high
      if {$low > $bottom} {
        lappend free [list $bottom $low]
      }
      set bottom [expr {max($bottom, $high)}]
    }
    if {$bottom < $y1} {
      lappend free [list $bottom $y1]
    }
    if {[llength $slabs] > 0 && [lindex $slabs end 2] eq $free} {
      lset slabs end 1 $right
    } else {
      lappend slabs [list $left $right $free]
    }
  }
  set pieces {}
  foreach slab $slabs {
    lassign $slab left right free
    foreach span $free {
      lappend pieces [list $left [lindex $span 0] $right [lindex $span 1]]
    }
  }
  return $pieces
}

proc microns {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# Pin access windows. Each pin is opened on its own layer by two pitches, which keeps the 72 nm that the
# kit asks beside metal wider than 25 nm, as the obstruction is. A pin wider than its layer's minimum
# cannot take a minimum-width wire in its own layer under the kit's rect-only rule: a router at a top
# ran one into a 48 nm clk_core pin on M5 and left three rect-only markers (run handoff-1). Such a pin
# is given as its own metal on the layer above, and both layers are opened far enough for a wire to
# reach the notch, with the pin's box and the rest of the block's metal there obstructed. Since the
# floorplan gives every pin its layer's minimum width, no pin takes this path.
set wide_pin_reach [expr {round(2.5 * $dbu)}]
set windows {}
set owned {}
set wide_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set opened [list [list [$layer getName] [expr {2 * [$layer getPitch]}] 1]]
      if {min([$box getDX], [$box getDY]) > [$layer getWidth] && [$layer getUpperLayer] ne "NULL"} {
        dict set wide_pins [$bterm getName] [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set opened [list [list [$layer getName] $wide_pin_reach 0] \
          [list [[[$layer getUpperLayer] getUpperLayer] getName] $wide_pin_reach 1]]
      }
      foreach entry $opened {
        lassign $entry name grow port
        set window [list \
          [expr {max([lindex $outline 0], [$box xMin] - $grow)}] [expr {max([lindex $outline 1], [$box yMin] - $grow)}] \
          [expr {min([lindex $outline 2], [$box xMax] + $grow)}] [expr {min([lindex $outline 3], [$box yMax] + $grow)}]]
        dict lappend windows $name $window
        dict lappend owned $name [list $window [[$bterm getNet] getName] [$bterm getName] $port]
      }
    }
  }
}

# The supply pins on the grid's top layer are left clear of the cover, so that a top's grid can set
# its vias on them. The cover keeps to their edges.
set supply_holes {}
set supply_area {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set name [[$box getTechLayer] getName]
      dict lappend supply_holes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      dict incr supply_area $name [expr {[$box getDX] * [$box getDY]}]
    }
  }
}
if {[dict size $supply_holes] == 0} {
  error "abstract: the block has no supply pins"
}

# Macros stand clear of every window.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  dict for {name list} $windows {
    foreach window $list {
      if {[overlap $rect $window]} {
        error "abstract: macro [$inst getName] reaches into a pin window on $name"
      }
    }
  }
}

# The block's metal inside the windows is given back, cut to each window: a net's metal in a window of
# its own pin as more of that pin, any other as obstruction. Vias are taken layer by layer.
proc metal_boxes {shape} {
  if {![$shape isVia]} {
    return [list [list [[$shape getTechLayer] getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]]
  }
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getBlockVia]
  }
  lassign [$shape getViaXY] x y
  set boxes {}
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getType] eq "ROUTING"} {
      lappend boxes [list [[$box getTechLayer] getName] \
        [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]]
    }
  }
  return $boxes
}
set tile [expr {2 * $dbu}]
set tiles {}
dict for {name list} $owned {
  foreach entry $list {
    lassign [lindex $entry 0] x0 y0 x1 y1
    for {set tx [expr {$x0 / $tile}]} {$tx <= $x1 / $tile} {incr tx} {
      for {set ty [expr {$y0 / $tile}]} {$ty <= $y1 / $tile} {incr ty} {
        dict lappend tiles $name,$tx,$ty $entry
      }
    }
  }
}
set kept {}
set pin_extra {}
foreach {pin shape} $wide_pins {
  dict set kept [lindex $shape 0] [lrange $shape 1 4] 1
}
proc keep_metal {net shape} {
  global tiles tile kept pin_extra
  foreach item [metal_boxes $shape] {
    lassign $item layer rect
    lassign $rect x0 y0 x1 y1
    set near {}
    for {set tx [expr {$x0 / $tile}]} {$tx <= $x1 / $tile} {incr tx} {
      for {set ty [expr {$y0 / $tile}]} {$ty <= $y1 / $tile} {incr ty} {
        if {[dict exists $tiles $layer,$tx,$ty]} {
          lappend near {*}[dict get $tiles $layer,$tx,$ty]
        }
      }
    }
    set own {}
    set other {}
    foreach entry [lsort -unique $near] {
      if {![overlap $rect [lindex $entry 0]]} {
        continue
      }
      if {[lindex $entry 1] eq $net} {
        lappend own $entry
      } else {
        lappend other $entry
      }
    }
    foreach entry [expr {[llength $own] > 0 ? $own : $other}] {
      lassign $entry window owner pin port
      lassign $window wx0 wy0 wx1 wy1
      set piece [list [expr {max($x0, $wx0)}] [expr {max($y0, $wy0)}] [expr {min($x1, $wx1)}] [expr {min($y1, $wy1)}]]
      if {[llength $own] > 0 && $port} {
        dict set pin_extra $pin $layer $piece 1
      } else {
        dict set kept $layer $piece 1
      }
    }
  }
}

# Shapes further in than the deepest window are passed over.
set reach 0
dict for {name list} $windows {
  foreach window $list {
    lassign $window x0 y0 x1 y1
    set depth [expr {min($x1 - [lindex $outline 0], [lindex $outline 2] - $x0, $y1 - [lindex $outline 1], [lindex $outline 3] - $y0)}]
    set reach [expr {max($reach, $depth)}]
  }
}
set inner [list [expr {[lindex $outline 0] + $reach}] [expr {[lindex $outline 1] + $reach}] \
  [expr {[lindex $outline 2] - $reach}] [expr {[lindex $outline 3] - $reach}]]
set wire_path [odb::dbWirePath]
set wire_shape [odb::dbWirePathShape]
set walker [odb::dbWirePathItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $walker begin $wire
    while {[$walker getNextPath $wire_path]} {
      while {[$walker getNextShape $wire_shape]} {
        set shape [$wire_shape cget -shape]
        if {[$shape xMin] > [lindex $inner 0] && [$shape yMin] > [lindex $inner 1]
            && [$shape xMax] < [lindex $inner 2] && [$shape yMax] < [lindex $inner 3]} {
          continue
        }
        keep_metal [$net getName] $shape
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      keep_metal [$net getName] $box
    }
  }
}

# Post-processing of the raw abstract. write_abstract_lef -bloat_occupied_layers covers the whole
# outline on every used layer, the notch included, and covers the pins as well, where a router at a top
# finds no access point (DRT-0073 on clk_core). The notch and the pin windows are cut out of each
# layer, the block's metal in the windows is put back, and the outline less the notch is given on
# OVERLAP.
set channel [open $abstract_raw]
set raw [split [read $channel] \n]
close $channel
proc rect_line {rect} {
  return "     RECT  [join [lmap value $rect {microns $value}]] ;"
}
set lines [list "# written by flow/abstract.tcl: write_abstract_lef -bloat_occupied_layers of [$block getName], with the PLL keep-out and pin access windows cut out of its obstructions"]
set in_obs 0
set seen_obs 0
set in_port 0
set pin ""
set written {}
set layer ""
set obs_layers {}
foreach line $raw {
  set words [regexp -all -inline {\S+} $line]
  if {!$in_obs} {
    if {$words eq "OBS"} {
      set in_obs 1
      set seen_obs 1
    }
    if {$words eq [list END [$block getName]] && !$seen_obs} {
      error "abstract: no OBS section in $abstract_raw"
    }
    if {[llength $words] == 2 && [lindex $words 0] eq "PIN"} {
      set pin [lindex $words 1]
    } elseif {$words eq "PORT"} {
      set in_port 1
    } elseif {$in_port && [dict exists $wide_pins $pin] && [lindex $words 0] in {LAYER RECT}} {
      continue
    } elseif {$words eq "END" && $in_port} {
      if {[dict exists $pin_extra $pin]} {
        dict for {name pieces} [dict get $pin_extra $pin] {
          lappend lines "      LAYER $name ;"
          foreach rect [dict keys $pieces] {
            lappend lines "   [rect_line $rect]"
          }
        }
        dict set written $pin 1
      }
      set in_port 0
    }
    lappend lines $line
  } elseif {$words eq "END"} {
    dict for {name pieces} $obs_layers {
      lappend lines "    LAYER $name ;"
      if {[dict exists $kept $name]} {
        set holes [list $notch]
        if {[dict exists $supply_holes $name]} {
          lappend holes {*}[dict get $supply_holes $name]
        }
        foreach rect [dict keys [dict get $kept $name]] {
          lappend pieces {*}[subtract $rect $holes]
        }
      }
      foreach rect $pieces {
        lappend lines [rect_line $rect]
      }
    }
    lappend lines "    LAYER OVERLAP ;"
    foreach rect [subtract $outline [list $notch]] {
      lappend lines [rect_line $rect]
    }
    lappend lines $line
    set in_obs 0
  } elseif {[llength $words] == 3 && [lindex $words 0] eq "LAYER" && [lindex $words 2] eq ";"} {
    set layer [lindex $words 1]
    if {![dict exists $obs_layers $layer]} {
      dict set obs_layers $layer {}
    }
  } elseif {[llength $words] == 6 && [lindex $words 0] eq "RECT" && [lindex $words 5] eq ";" && $layer ne ""} {
    set rect [lmap value [lrange $words 1 4] {expr {round($value * $dbu)}}]
    set holes [list $notch]
    if {[dict exists $windows $layer]} {
      lappend holes {*}[dict get $windows $layer]
    }
    if {[dict exists $supply_holes $layer]} {
      lappend holes {*}[dict get $supply_holes $layer]
    }
    dict lappend obs_layers $layer {*}[subtract $rect $holes]
  } else {
    error "abstract: unexpected line in the OBS section of $abstract_raw: '$line'"
  }
}
foreach pin [dict keys $pin_extra] {
  if {![dict exists $written $pin]} {
    error "abstract: no port of pin $pin in $abstract_raw for its metal in the windows"
  }
}
foreach name [dict keys $kept] {
  if {![dict exists $obs_layers $name]} {
    error "abstract: the block's metal in the windows on $name has no obstruction layer to go to"
  }
}
set kept_count 0
dict for {name pieces} $kept {
  incr kept_count [dict size $pieces]
}
set extra_count 0
dict for {pin layers} $pin_extra {
  dict for {name pieces} $layers {
    incr extra_count [dict size $pieces]
  }
}
set channel [open $abstract_new w]
puts $channel [join $lines \n]
close $channel

# read back
# The abstract is written aside and takes its place in the views only once it passes. ABSTRACT_CHECK
# names another abstract to be judged instead, against the same database.
set judged [expr {[info exists ::env(ABSTRACT_CHECK)] ? $::env(ABSTRACT_CHECK) : $abstract_new}]
if {![file exists $judged]} {
  error "abstract: missing file $judged"
}

# The kit's technology LEF leaves OVERLAP out, so the layer is made before the abstract is read.
set check_db [odb::dbDatabase_create]
odb::read_lef $check_db $platform_dir/lef/asap7_tech_1x_201209.lef
odb::dbTechLayer_create [$check_db getTech] OVERLAP OVERLAP
odb::read_lef $check_db $judged
set master [$check_db findMaster [$block getName]]
if {$master eq "NULL"} {
  error "abstract: no macro [$block getName] in $judged"
}
set problems {}
set width [expr {[lindex $outline 2] - [lindex $outline 0]}]
set height [expr {[lindex $outline 3] - [lindex $outline 1]}]
if {[$master getWidth] != $width || [$master getHeight] != $height} {
  lappend problems "size [microns [$master getWidth]] x [microns [$master getHeight]], the die is [microns $width] x [microns $height]"
}

# pins: the block's own shapes, on their edge and its layer, clear of the notch and of obstructions
set obstructions {}
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set edge_layers [dict create west $pin_layer_horizontal east $pin_layer_horizontal \
  south $pin_layer_vertical north $pin_layer_vertical]
set pin_rows {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    lappend problems "pin $name is missing"
    continue
  }
  if {[$mterm getIoType] ne [$bterm getIoType]} {
    lappend problems "pin $name is [$mterm getIoType], the block's is [$bterm getIoType]"
  }
  set own {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend own [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set expected [expr {[dict exists $wide_pins $name] ? {} : $own}]
  if {[dict exists $pin_extra $name]} {
    dict for {layer pieces} [dict get $pin_extra $name] {
      foreach rect [dict keys $pieces] {
        lappend expected [list $layer {*}$rect]
      }
    }
  }
  set found {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[lsort -unique $expected] ne [lsort -unique $found] || [llength $found] == 0} {
    lappend problems "pin $name has [llength $found] shapes, not the [llength $expected] of the block's metal"
  }
  foreach shape $found {
    set rect [lrange $shape 1 4]
    if {[overlap $rect $notch]} {
      lappend problems "pin $name lies in the notch"
    }
    if {[dict exists $obstructions [lindex $shape 0]]} {
      foreach other [dict get $obstructions [lindex $shape 0]] {
        if {[overlap $rect $other]} {
          lappend problems "pin $name is under an obstruction on [lindex $shape 0]"
          break
        }
      }
    }
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  if {[llength $own] != 1} {
    lappend problems "pin $name has [llength $own] shapes in the block"
    continue
  }
  lassign [lindex $own 0] layer x0 y0 x1 y1
  set edges {}
  foreach {edge touches} [list west [expr {$x0 == [lindex $outline 0]}] east [expr {$x1 == [lindex $outline 2]}] \
                                 south [expr {$y0 == [lindex $outline 1]}] north [expr {$y1 == [lindex $outline 3]}]] {
    if {$touches} {
      lappend edges $edge
    }
  }
  if {[llength $edges] != 1} {
    lappend problems "pin $name touches [llength $edges] edges"
    continue
  }
  set edge [lindex $edges 0]
  if {$layer ne [dict get $edge_layers $edge]} {
    lappend problems "pin $name is on $layer at the $edge edge"
  }
  set position [expr {$edge in {west east} ? ($y0 + $y1) / 2.0 : ($x0 + $x1) / 2.0}]
  lappend pin_rows [list $edge $name $layer $position]
}
if {$signal_pins == 0} {
  lappend problems "no signal pin"
}

# obstructions: none in the notch, the outline less the notch and the windows on every used layer
set notch_area [expr {double([lindex $notch 2] - [lindex $notch 0]) * ([lindex $notch 3] - [lindex $notch 1])}]
set cover_area [expr {double($width) * $height - $notch_area}]
foreach layer [dict keys $obstructions] {
  set area 0.0
  foreach rect [dict get $obstructions $layer] {
    lassign $rect x0 y0 x1 y1
    set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
    if {[overlap $rect $notch]} {
      lappend problems "an obstruction on $layer enters the notch"
    }
    if {$x0 < [lindex $outline 0] || $y0 < [lindex $outline 1] || $x1 > [lindex $outline 2] || $y1 > [lindex $outline 3]} {
      lappend problems "an obstruction on $layer leaves the outline"
    }
  }
  set open 0.0
  if {[dict exists $windows $layer]} {
    foreach rect [dict get $windows $layer] {
      lassign $rect x0 y0 x1 y1
      set open [expr {$open + double($x1 - $x0) * ($y1 - $y0)}]
    }
  }
  if {[dict exists $supply_area $layer]} {
    set open [expr {$open + [dict get $supply_area $layer]}]
  }
  if {$area < $cover_area - $open} {
    lappend problems [format "obstructions on %s cover %.1f um2, under the %.1f um2 outside the notch and windows" $layer \
      [expr {$area / $dbu / $dbu}] [expr {($cover_area - $open) / $dbu / $dbu}]]
  }
}

# every routing layer with the block's wiring is obstructed, and no other
set wired {}
set wire_path [odb::dbWirePath]
set wire_shape [odb::dbWirePathShape]
set walker [odb::dbWirePathItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $walker begin $wire
    while {[$walker getNextPath $wire_path]} {
      while {[$walker getNextShape $wire_shape]} {
        set shape [$wire_shape cget -shape]
        if {![$shape isVia]} {
          dict set wired [[$shape getTechLayer] getName] 1
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict set wired [[$box getTechLayer] getName] 1
      }
    }
  }
}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set name [$layer getName]
  if {[dict exists $wired $name] && ![dict exists $obstructions $name]} {
    lappend problems "the block routes on $name and the abstract leaves it open"
  }
  if {![dict exists $wired $name] && [dict exists $obstructions $name]} {
    lappend problems "the abstract obstructs $name, which the block does not route on"
  }
}
if {![dict exists $obstructions OVERLAP]} {
  lappend problems "no outline on OVERLAP"
}
odb::dbDatabase_destroy $check_db

# pin table: every pin by edge, and each bus with its span along the edge
set channel [open $abstract_report w]
puts $channel "written by flow/abstract.tcl from $judged; positions in um along the edge (y on west and east, x on south and north)"
puts $channel [format "outline %s x %s um, PLL keep-out %s x %s um at the south-west corner" \
  [microns $width] [microns $height] [microns [expr {[lindex $notch 2] - [lindex $notch 0]}]] [microns [expr {[lindex $notch 3] - [lindex $notch 1]}]]]
puts $channel "obstructed layers: [join [lsort -dictionary [dict keys $obstructions]] { }]\n"
puts $channel [format "%-6s %-22s %5s %-6s %10s %10s" edge bus pins layer from to]
set buses {}
foreach row $pin_rows {
  lassign $row edge name layer position
  regsub {\[[0-9]+\]$} $name {} bus
  dict lappend buses [list $edge $bus $layer] $position
}
foreach key [lsort -dictionary [dict keys $buses]] {
  lassign $key edge bus layer
  set positions [lsort -real [dict get $buses $key]]
  puts $channel [format "%-6s %-22s %5d %-6s %10s %10s" $edge $bus [llength $positions] $layer \
    [microns [lindex $positions 0]] [microns [lindex $positions end]]]
}
puts $channel "\n[format "%-6s %-24s %-6s %10s" edge pin layer position]"
foreach row [lsort -dictionary -index 1 $pin_rows] {
  lassign $row edge name layer position
  puts $channel [format "%-6s %-24s %-6s %10s" $edge $name $layer [microns $position]]
}
close $channel

if {[llength $problems] > 0} {
  set problems [concat [lsearch -all -inline -not -glob $problems "pin *"] [lsearch -all -inline -glob $problems "pin *"]]
  foreach problem [lrange $problems 0 19] {
    puts "  $problem"
  }
  error "abstract: [llength $problems] problems in $judged"
}
if {$judged eq $abstract_new} {
  file rename -force $abstract_new $abstract_lef
  set judged $abstract_lef
}
puts "abstract: $judged read back, $kept_count shapes of the block's metal obstructed and $extra_count added to their pins in the pin windows, $signal_pins signal pins on their edges, notch free on every layer, obstructions on [join [lsort -dictionary [dict keys $obstructions]] { }], supply pins open on [join [lsort -dictionary [dict keys $supply_holes]] { }]"
