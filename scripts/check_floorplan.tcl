source flow/settings.tcl
source flow/scan_swap.tcl

set placed_odb [expr {[info exists ::env(PLACED_ODB)] ? $::env(PLACED_ODB) : "$build_dir/4_place.odb"}]
set floorplan_odb [expr {[info exists ::env(FLOORPLAN_ODB)] ? $::env(FLOORPLAN_ODB) : "$build_dir/2_floorplan.odb"}]
foreach file [list $placed_odb $floorplan_odb] {
  if {![file exists $file]} {
    puts "FAIL: $file is missing"
    exit 1
  }
}

set failures 0
set checks 0
proc expect {condition message} {
  incr ::checks
  if {![uplevel 1 [list expr $condition]]} {
    incr ::failures
    puts "FAIL: $message"
  }
}
proc um {value} {
  return [expr {$value / double($::dbu)}]
}
proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

# flow settings
expect {abs($target_utilization - 0.53) < 1e-6} "target utilization is $target_utilization, not 0.53"
expect {abs($aspect_ratio - 1.5) < 1e-6} "aspect ratio is $aspect_ratio, not 1.5"
expect {$pll_keepout == 30.0} "keep-out is $pll_keepout um, not 30"
foreach range [list $signal_layers $clock_layers] {
  regexp {^M([0-9])-M([0-9])$} $range -> low high
  expect {$low >= 1 && $high == 7} "routing layers $range do not end on M7"
}
foreach layer [list $pin_layer_horizontal $pin_layer_vertical] {
  expect {[regexp {^M[1-7]$} $layer]} "pin layer $layer is above M7"
}

# starting utilization, after the scan swap and before placement
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $floorplan_odb
set start_block [[$start_db getChip] getBlock]
set dbu [$start_block getDbUnitsPerMicron]
set core [$start_block getCoreArea]
set keepout_overlap [expr {max(0.0, $pll_keepout - [um [$core xMin]]) * max(0.0, $pll_keepout - [um [$core yMin]])}]
set core_area [expr {[um [$core dx]] * [um [$core dy]] - $keepout_overlap}]
set used 0.0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
puts [format "starting utilization %.2f%%" $utilization]
expect {abs($utilization - 53.0) <= 2.0} [format "starting utilization %.2f%% is not 53 +/- 2" $utilization]

read_db $placed_odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# outline
set ratio [expr {double([$die dy]) / [$die dx]}]
puts [format "outline %.2f x %.2f um" [um [$die dx]] [um [$die dy]]]
expect {abs($ratio - 1.5) < 0.001} [format "outline is %.4f times as tall as wide" $ratio]

# pll keep-out
set edge [expr {round($pll_keepout * $dbu)}]
set x0 [$die xMin]
set y0 [$die yMin]
set x1 [expr {$x0 + $edge}]
set y1 [expr {$y0 + $edge}]
set intruders {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [overlaps [$inst getBBox] $x0 $y0 $x1 $y1]} {
    lappend intruders [$inst getName]
  }
}
expect {[llength $intruders] == 0} "[llength $intruders] instances in the keep-out, first [lindex $intruders 0]"
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] $x0 $y0 $x1 $y1]} {
    expect 0 "row [$row getName] enters the keep-out"
    break
  }
}
set covered 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
    set covered 1
  }
}
expect $covered "no placement blockage covers the keep-out"
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && [$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
      set covered 1
    }
  }
  expect $covered "no routing blockage on [$layer getName] covers the keep-out"
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[overlaps $wire $x0 $y0 $x1 $y1]} {
        expect 0 "supply wire of [$net getName] on [[$wire getTechLayer] getName] in the keep-out"
        break
      }
    }
  }
}

# pin sides
proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
    }
  }
  return {}
}
proc pin_edge {name} {
  set die [[ord::get_db_block] getDieArea]
  lassign [pin_box $name] px0 py0 px1 py1
  if {$px0 eq ""} {
    return unplaced
  }
  if {$px0 == [$die xMin]} { return west }
  if {$px1 == [$die xMax]} { return east }
  if {$py1 == [$die yMax]} { return north }
  if {$py0 == [$die yMin]} { return south }
  return inside
}
set sides {usb_* west emu_* east apb_* north scan_* north}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set layer [lindex [pin_box $name] 4]
  expect {[regexp {^M[1-7]$} $layer]} "pin $name is on layer '$layer'"
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      expect {[pin_edge $name] eq $side} "pin $name is on the [pin_edge $name] edge, not $side"
    }
  }
}
foreach name {clk_core rst_core_n} {
  lassign [pin_box $name] px0 py0 px1 py1
  expect {[pin_edge $name] eq "south" && [um $px0] >= $pll_keepout && [um $px1] <= $pll_keepout + 5.0} \
    "$name is not on the south edge within 5 um east of the keep-out"
}
# other clocks and resets within the span of their interface's pins
foreach {pattern side names} {
  usb_* west {clk_usb rst_usb_n}
  emu_rx_* east {clk_emu_rx rst_emu_rx_n}
  emu_tx_* east {clk_emu_tx rst_emu_tx_n}
  apb_* north {clk_apb rst_apb_n}
} {
  set low inf
  set high -inf
  set axis [expr {$side eq "north" ? 0 : 1}]
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      set box [pin_box [$bterm getName]]
      set low [expr {min($low, [lindex $box $axis])}]
      set high [expr {max($high, [lindex $box [expr {$axis + 2}]])}]
    }
  }
  foreach name $names {
    set position [lindex [pin_box $name] $axis]
    expect {[pin_edge $name] eq $side && $position >= $low - 5 * $dbu && $position <= $high + 5 * $dbu} \
      "$name is not on the $side edge beside the $pattern pins"
  }
}

# macros: legal orientation, pins toward the nearby cells that they connect to
set window [expr {30 * $dbu}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set orient [$inst getOrient]
  expect {$orient in {R0 MX MY R180}} "macro $name is $orient"
  expect {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "macro $name is not fixed"
  set box [$inst getBBox]
  set pins_west [expr {$orient in {R0 MX}}]
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} {
        continue
      }
      set cell_box [$cell getBBox]
      set x [expr {([$cell_box xMin] + [$cell_box xMax]) / 2}]
      set y [expr {([$cell_box yMin] + [$cell_box yMax]) / 2}]
      if {$y < [$box yMin] - $window || $y > [$box yMax] + $window} {
        continue
      }
      if {$x < [$box xMin] && $x >= [$box xMin] - $window} {
        incr west
      } elseif {$x > [$box xMax] && $x <= [$box xMax] + $window} {
        incr east
      }
    }
  }
  set facing [expr {$pins_west ? $west : $east}]
  set behind [expr {$pins_west ? $east : $west}]
  expect {$facing >= $behind} "macro $name ($orient) has $behind of its nearby cells behind it and $facing in front"
}

# scan chains: one domain each, balanced within a domain, never ending on a synchronizer's first stage
proc next_in_chain {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      lappend found {*}[next_in_chain [[$inst findITerm Y] getNet]]
    } elseif {[string match DLL* [[$inst getMaster] getName]]} {
      lappend found {*}[next_in_chain [[$inst findITerm Q] getNet]]
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [$bterm getName]
    }
  }
  return $found
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr scan_flops
  }
}
set chained 0
set resets {rst_core_n rst_usb_n rst_emu_rx_n rst_emu_tx_n rst_apb_n}
for {set index 0} {$index < 16} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  set net [$port getNet]
  set length 0
  set domains {}
  set last ""
  set end ""
  while {$net ne "NULL" && $length <= $scan_flops} {
    set next [next_in_chain $net]
    set flops [lsearch -all -inline -not -glob $next scan_out*]
    set outputs [lsearch -all -inline -glob $next "scan_out\\\[$index\\\]"]
    if {[llength $outputs] == 1} {
      set end [lindex $outputs 0]
      break
    }
    if {[llength $flops] != 1} {
      break
    }
    set last [lindex $flops 0]
    dict set domains [clock_port [$last findITerm CLK]] 1
    incr length
    set net [[$last findITerm QN] getNet]
  }
  expect {$end ne ""} "chain $index does not reach scan_out\[$index\] ($length flops followed)"
  expect {[dict size $domains] == 1} "chain $index spans [dict size $domains] clock domains"
  if {$last ne ""} {
    lassign [data_source [$last findITerm D]] kind object
    set foreign [expr {($kind eq "port" && [$object getName] in $resets)
      || ($kind eq "inst" && [is_scan_flop $object]
          && [clock_port [$object findITerm CLK]] ne [clock_port [$last findITerm CLK]])}]
    expect {!$foreign} "chain $index ends on the synchronizer first stage [$last getName]"
  }
  dict lappend lengths [lindex [dict keys $domains] 0] $length
  incr chained $length
  puts "chain $index: [lindex [dict keys $domains] 0], $length flops"
}
expect {$chained == $scan_flops} "$chained of $scan_flops scan flops are on a chain"
dict for {domain counts} $lengths {
  set counts [lsort -integer $counts]
  expect {[lindex $counts end] - [lindex $counts 0] <= 4} "chains of $domain differ in length: $counts"
}

if {$failures > 0} {
  puts "check_floorplan: $failures of $checks checks failed"
  exit 1
}
puts "check_floorplan: all $checks checks passed"
