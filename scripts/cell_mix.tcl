source flow/settings.tcl

set odb [expr {[info exists ::env(CELL_MIX_ODB)] ? $::env(CELL_MIX_ODB) : "$build_dir/4_place.odb"}]
if {![file exists $odb]} {
  puts "FAIL: $odb is missing"
  exit 1
}
load_stage $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set slvt_limit 25.0
set hold_limit 10.0
set failures 0
proc verdict {ok} {
  if {!$ok} {
    incr ::failures
    return FAIL
  }
  return pass
}
proc overlaps {box area} {
  lassign $area x0 y0 x1 y1
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

# standard cells, without taps, fill and other cells that have no signal pin
set cells 0
set slvt 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
if {$cells == 0} {
  puts "FAIL: no standard cells in $odb"
  exit 1
}

# slvt share
set share [expr {100.0 * $slvt / $cells}]
puts [format "SLVT cells      %6d of %6d standard cells  %5.1f%%   target at most %g%%   %s" \
  $slvt $cells $share $slvt_limit [verdict [expr {$share <= $slvt_limit}]]]

# Cells added for hold, by kind: the resizer's hold<N> buffers (clock tree, global route and
# shift-mode repair), the ECO's and the schedule trim's delay buffers before listed hold endpoints,
# and the root delay chains that the shift-mode port hold needs. A data-path buffer is put in the domain of the clock
# that captures the worst hold path through it, and a chain under the name of its clock port.
set hold_kinds {
  resizer {^hold[0-9]+$}
  eco {^eco(_r[0-9]+)?_hold_[0-9]+$}
  trim {^trim_r[0-9]+_hold_[0-9]+$}
  root_delay {^clock_delay_(.+)_[0-9]+$}
}
set hold_area [dict create]
set hold_count [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set kind ""
  dict for {candidate pattern} $hold_kinds {
    if {[regexp $pattern $name -> port]} {
      set kind $candidate
      break
    }
  }
  if {$kind eq ""} {
    continue
  }
  set master [$inst getMaster]
  set domain unclocked
  if {$kind eq "root_delay"} {
    set domain $port
  } else {
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output "$name/[[$iterm getMTerm] getName]"
      }
    }
    if {$output ne ""} {
      set path [lindex [find_timing_paths -through [get_pins $output] -path_delay min -sort_by_slack] 0]
      if {$path ne "" && [get_property $path endpoint_clock] ne ""} {
        set domain [get_name [get_property $path endpoint_clock]]
      }
    }
  }
  set key [list $kind $domain]
  if {![dict exists $hold_area $key]} {
    dict set hold_area $key 0.0
  }
  dict incr hold_count $key
  dict set hold_area $key [expr {[dict get $hold_area $key] + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set hold_total 0.0
set hold_cells 0
set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
}
set hold_ports {}
dict for {key count} $hold_count {
  lappend hold_ports [lindex $key 1]
}
foreach kind [dict keys $hold_kinds] {
  set kind_area 0.0
  set kind_cells 0
  foreach clock [lsort -unique [concat $clocks $hold_ports unclocked]] {
    set key [list $kind $clock]
    if {![dict exists $hold_area $key]} {
      continue
    }
    set area [dict get $hold_area $key]
    set kind_area [expr {$kind_area + $area}]
    incr kind_cells [dict get $hold_count $key]
    puts [format "hold cells      %-10s %-11s %6d cells %9.1f um2  %5.2f%% of standard-cell area" \
      $kind $clock [dict get $hold_count $key] $area [expr {100.0 * $area / $cell_area}]]
  }
  puts [format "hold cells      %-10s all         %6d cells %9.1f um2  %5.2f%% of standard-cell area" \
    $kind $kind_cells $kind_area [expr {100.0 * $kind_area / $cell_area}]]
  set hold_total [expr {$hold_total + $kind_area}]
  incr hold_cells $kind_cells
}
set hold_share [expr {100.0 * $hold_total / $cell_area}]
puts [format "hold cells      total %6d cells %9.1f of %9.1f um2  %5.2f%%   target under %g%%   %s" \
  $hold_cells $hold_total $cell_area $hold_share $hold_limit [verdict [expr {$hold_share < $hold_limit}]]]

# pll keep-out: the placement blockage at the south-west corner of the die
set die [$block getDieArea]
set keepout {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] == [$die xMin] && [$box yMin] == [$die yMin]} {
    set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {$keepout eq ""} {
  puts "keep-out        no placement blockage at the south-west corner   FAIL"
  incr failures
} else {
  lassign $keepout x0 y0 x1 y1
  set width [expr {double($x1 - $x0) / $dbu}]
  set height [expr {double($y1 - $y0) / $dbu}]
  set intruders {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [overlaps [$inst getBBox] $keepout]} {
      lappend intruders [$inst getName]
    }
  }
  set signal_shapes {}
  set supply_shapes {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set walker [odb::dbWirePathItr]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $walker begin $wire
      while {[$walker getNextPath $path]} {
        while {[$walker getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          if {[overlaps $shape $keepout]} {
            set layer [expr {[$shape isVia] ? "a via" : [[$shape getTechLayer] getName]}]
            lappend signal_shapes "[$net getName] on $layer"
          }
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[overlaps $box $keepout]} {
          set layer [expr {[$box isVia] ? "a via" : [[$box getTechLayer] getName]}]
          lappend supply_shapes "[$net getName] on $layer"
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[overlaps $box $keepout]} {
          lappend signal_shapes "pin [$bterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  set clear [expr {$width >= $pll_keepout && $height >= $pll_keepout && [llength $intruders] == 0
    && [llength $signal_shapes] == 0 && [llength $supply_shapes] == 0}]
  puts [format "keep-out        %.2f x %.2f um: cells %d, signal shapes %d, supply shapes %d   target %g x %g um, empty   %s" \
    $width $height [llength $intruders] [llength $signal_shapes] [llength $supply_shapes] \
    $pll_keepout $pll_keepout [verdict $clear]]
  foreach item [concat [lrange $intruders 0 4] [lrange $signal_shapes 0 4] [lrange $supply_shapes 0 4]] {
    puts "  in the keep-out: $item"
  }
}

if {$failures > 0} {
  puts "FAIL"
  exit 1
}
puts "PASS"
