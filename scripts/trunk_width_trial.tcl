# TRUNK_IN names a routed database and TRUNK_MODE one of measure, groute and widen. The two
# last write TRUNK_OUT under clock_trunk_wide, of TRUNK_WIDTH (3) times the minimum width on M6 and M7.
source flow/settings.tcl
source flow/settings_routing.tcl

proc fail {message} {
  puts "TRUNK TRIAL FAIL: $message"
  exit 1
}

if {![info exists ::env(TRUNK_IN)] || $::env(TRUNK_IN) eq ""} {
  fail "TRUNK_IN is not set"
}
set input $::env(TRUNK_IN)
if {![file exists $input]} {
  fail "no database $input"
}
set mode [expr {[info exists ::env(TRUNK_MODE)] ? $::env(TRUNK_MODE) : "measure"}]
if {$mode ni {measure groute widen}} {
  fail "unknown TRUNK_MODE $mode"
}
set output [expr {[info exists ::env(TRUNK_OUT)] ? $::env(TRUNK_OUT) : ""}]
if {$mode ne "measure" && $output eq ""} {
  fail "TRUNK_OUT is not set for $mode"
}
set report_file [expr {[info exists ::env(TRUNK_REPORT)] ? $::env(TRUNK_REPORT) : "$build_dir/reports/trunk_$mode.rpt"}]
set width_scale [expr {[info exists ::env(TRUNK_WIDTH)] ? $::env(TRUNK_WIDTH) : 3}]
set rcx_rules $platform_dir/rcx_patterns.rules
if {![file exists $rcx_rules]} {
  fail "no extraction rules $rcx_rules"
}
file mkdir [file dirname $report_file]

set ::clock_tree_built 1
load_stage $input
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]

# trunk nets
# The port chain is traced from the clk_core port's buffer to the register root's net, and the
# register tree's nets above it are those that the tree stage gave the trunk rule.
proc buffer_output {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [$iterm getNet]
    }
  }
  return [expr {[llength $outputs] == 1 ? [lindex $outputs 0] : "NULL"}]
}

proc chain_to {net target depth} {
  if {[$net getName] eq $target} {
    return [list $net]
  }
  if {$depth == 0} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set next [buffer_output [$iterm getInst]]
    if {$next ne "NULL"} {
      set rest [chain_to $next $target [expr {$depth - 1}]]
      if {[llength $rest] > 0} {
        return [concat [list $net] $rest]
      }
    }
  }
  return {}
}

set port [$block findBTerm clk_core]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  fail "no clk_core port"
}
set port_loads [[$port getNet] getITerms]
if {[llength $port_loads] != 1} {
  fail "the clk_core port drives [llength $port_loads] pins, not one port buffer"
}
set port_net [buffer_output [[lindex $port_loads 0] getInst]]
if {$port_net eq "NULL"} {
  fail "the clk_core port buffer has no output net"
}
set trunk [chain_to $port_net clk_core_regs 8]
if {[llength $trunk] == 0} {
  fail "no buffer chain from [$port_net getName] to clk_core_regs"
}
set chain_nets [llength $trunk]

if {[$block findNonDefaultRule clock_trunk] eq "NULL"} {
  fail "no clock_trunk rule in $input"
}
set pending [list [$block findNet clk_core_regs]]
set seen [dict create]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set next [buffer_output [$iterm getInst]]
    if {$next eq "NULL" || [dict exists $seen [$next getName]] || [$next getSigType] ne "CLOCK"} {
      continue
    }
    dict set seen [$next getName] 1
    lappend pending $next
    set rule [$next getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] in {clock_trunk clock_trunk_wide}} {
      lappend trunk $next
    }
  }
}
set trunk_names [dict create]
foreach net $trunk {
  dict set trunk_names [$net getName] 1
}
puts "[llength $trunk] trunk nets, $chain_nets of them from the port buffer"

# length per layer and vias of a net's routed wire, from its path points
proc wire_lengths {net} {
  set lengths [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$code in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set last {}
    } elseif {$code in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne ""} {
        dict incr lengths [[$decoder getLayer] getName] \
          [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    } elseif {$code == $odb::dbWireDecoder_TECH_VIA} {
      dict incr lengths [[$decoder getTechVia] getName] 1
    } elseif {$code == $odb::dbWireDecoder_VIA} {
      dict incr lengths [[$decoder getVia] getName] 1
    }
  }
  return $lengths
}

# guide length per layer, counted in global-route cells
proc guide_lengths {net} {
  global units
  set grid [[[ord::get_db_block] getGCellGrid] getGridX]
  set cell [expr {[lindex $grid 1] - [lindex $grid 0]}]
  set lengths [dict create]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    dict incr lengths [[$guide getLayer] getName] \
      [expr {(([$box xMax] - [$box xMin]) / $cell) * (([$box yMax] - [$box yMin]) / $cell) * $cell}]
  }
  return $lengths
}

set layers {M2 M3 M4 M5 M6 M7}
proc length_table {title source} {
  global trunk layers units
  set lines [list $title [format "%-32s %-17s %8s %8s %8s %8s %8s %8s %9s %5s %5s" net rule {*}$layers total V5 V6]]
  set sums [dict create]
  foreach net $trunk {
    set lengths [$source $net]
    set row {}
    set total 0
    foreach layer $layers {
      set length [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] / double($units) : 0.0}]
      lappend row [format %.1f $length]
      dict set sums $layer [expr {[dict exists $sums $layer] ? [dict get $sums $layer] + $length : $length}]
      set total [expr {$total + $length}]
    }
    foreach via {VIA56 VIA67} {
      lappend row [expr {[dict exists $lengths $via] ? [dict get $lengths $via] : 0}]
    }
    set rule [$net getNonDefaultRule]
    lappend lines [format "%-32s %-17s %8s %8s %8s %8s %8s %8s %9.1f %5s %5s" [$net getName] \
      [expr {$rule eq "NULL" ? "default" : [$rule getName]}] {*}[lrange $row 0 5] $total {*}[lrange $row 6 7]]
  }
  set row {}
  set total 0
  foreach layer $layers {
    lappend row [format %.1f [dict get $sums $layer]]
    set total [expr {$total + [dict get $sums $layer]}]
  }
  lappend lines [format "%-32s %-17s %8s %8s %8s %8s %8s %8s %9.1f" "all [llength $trunk]" "" {*}$row $total]
  return [join $lines \n]
}

set report [open $report_file w]
puts $report "trunk of $input ($mode), lengths in um, V5 and V6 in vias"
puts $report [length_table "routed wires as read" wire_lengths]
puts $report [length_table "guides as read" guide_lengths]

# wide rule
if {$mode ne "measure"} {
  set wide_rule [odb::dbTechNonDefaultRule_create $block clock_trunk_wide]
  if {$wide_rule eq "NULL"} {
    fail "the rule clock_trunk_wide exists already in $input"
  }
  foreach name {M1 M2 M3 M4 M5 M6 M7} {
    set layer [$tech findLayer $name]
    set rule [odb::dbTechLayerRule_create $wide_rule $layer]
    set width [expr {$name in {M6 M7} ? $width_scale * [$layer getWidth] : [$layer getWidth]}]
    set spacing [expr {$name in {M4 M5 M6 M7} ? 2 * [$layer getSpacing] : [$layer getSpacing]}]
    $rule setWidth $width
    $rule setSpacing $spacing
    puts $report "clock_trunk_wide $name: width [expr {$width / double($units)}] um, spacing [expr {$spacing / double($units)}] um"
  }
}

# groute: the trunk's global route again under the wide rule, and with TRUNK_DETAILED its detailed route
# The driver pin of each trunk net is connected again inside the incremental window to mark the
# net for the global router. In run trunk-width-1 its guides still came out as they were.
if {$mode eq "groute"} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  global_route -start_incremental
  foreach net $trunk {
    $net setNonDefaultRule $wide_rule
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm disconnect
        $iterm connect $net
      }
    }
  }
  global_route -end_incremental -congestion_report_file $build_dir/reports/trunk_groute_congestion.rpt
  puts $report [length_table "guides under clock_trunk_wide" guide_lengths]

  # The estimate divides the platform's resistance per micron by the rule's width over the
  # minimum. It is written one file a corner.
  estimate_parasitics -global_routing -spef_file $build_dir/reports/trunk_groute_estimate.spef

  # Only the trunk keeps its guides, so that the router takes up no other net. The router still
  # went over 9.8 GB on 2 threads in run trunk-width-1 and was stopped.
  set cleared 0
  foreach net [$block getNets] {
    if {![dict exists $trunk_names [$net getName]] && [llength [$net getGuides]] > 0} {
      $net clearGuides
      incr cleared
    }
  }
  puts "guides cleared on $cleared nets"

  if {[info exists ::env(TRUNK_DETAILED)] && $::env(TRUNK_DETAILED) ne ""} {
    set drc_report $build_dir/reports/trunk_groute_drc.rpt
    file delete -force $drc_report
    detailed_route -output_drc $drc_report -drc_report_iter_step 8 -verbose 1
    if {![file exists $drc_report]} {
      fail "the router wrote no report $drc_report"
    }
    set source [open $drc_report]
    set markers [regexp -all -line {^violation type:} [read $source]]
    close $source
    puts $report "router markers after the trunk route: $markers ($drc_report)"
    puts $report [length_table "routed again under clock_trunk_wide" wire_lengths]
  }
  save_stage $output
}

# widen: the trunk's own wires drawn again under the wide rule
# The router writes each segment and each via as a path of its own, so every path is written
# again under the wide rule, which changes only the width on M6 and M7. Patches are copied as
# they are, and a block via stops the copy.
proc widen_wire {net rule} {
  global tech
  set source [$net getWire]
  set decoder [odb::dbWireDecoder]
  $decoder begin $source
  set wire [odb::dbWire_create [$net getBlock]]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set ids [dict create]
  while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$code == $odb::dbWireDecoder_PATH} {
      set layer [$decoder getLayer]
      set type [$decoder getWireType]
      if {[$decoder peek] == $odb::dbWireDecoder_RULE} {
        $decoder next
      }
      $encoder newPath $layer $type [$rule getLayerRule $layer]
    } elseif {$code == $odb::dbWireDecoder_JUNCTION} {
      set junction [$decoder getJunctionValue]
      if {![dict exists $ids $junction]} {
        fail "junction $junction of [$net getName] before its point"
      }
      set type [$decoder getWireType]
      if {[$decoder peek] == $odb::dbWireDecoder_RULE} {
        $decoder next
      }
      $encoder newPath [dict get $ids $junction] $type [$rule getLayerRule [$decoder getLayer]]
    } elseif {$code == $odb::dbWireDecoder_POINT} {
      lassign [$decoder getPoint] x y
      dict set ids [$decoder getJunctionId] [$encoder addPoint $x $y]
    } elseif {$code == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y extension
      dict set ids [$decoder getJunctionId] [$encoder addPoint $x $y $extension]
    } elseif {$code == $odb::dbWireDecoder_TECH_VIA} {
      dict set ids [$decoder getJunctionId] [$encoder addTechVia [$decoder getTechVia]]
    } elseif {$code == $odb::dbWireDecoder_RECT} {
      # The decoder's getRect takes no arguments from Tcl, so a patch is read from the wire's own
      # four entries: its offsets from the last point.
      set entry [$decoder getJunctionId]
      $encoder addRect {*}[lmap offset {0 1 2 3} {$source getData [expr {$entry + $offset}]}]
    } elseif {$code == $odb::dbWireDecoder_ITERM} {
      $encoder addITerm [$decoder getITerm]
    } elseif {$code == $odb::dbWireDecoder_BTERM} {
      $encoder addBTerm [$decoder getBTerm]
    } else {
      fail "opcode $code in [$net getName] is not copied"
    }
  }
  $encoder end
  $wire attach $net
}

# every path, point, via, patch and pin of a wire, its rules aside
proc wire_outline {net} {
  set wire [$net getWire]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set outline {}
  while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$code == $odb::dbWireDecoder_RULE} {
      continue
    } elseif {$code in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION]} {
      lappend outline path [[$decoder getLayer] getName]
    } elseif {$code == $odb::dbWireDecoder_POINT} {
      lappend outline point [$decoder getPoint]
    } elseif {$code == $odb::dbWireDecoder_POINT_EXT} {
      lappend outline point [$decoder getPoint_ext]
    } elseif {$code == $odb::dbWireDecoder_TECH_VIA} {
      lappend outline via [[$decoder getTechVia] getName]
    } elseif {$code == $odb::dbWireDecoder_RECT} {
      set entry [$decoder getJunctionId]
      lappend outline patch [lmap offset {0 1 2 3} {$wire getData [expr {$entry + $offset}]}]
    } elseif {$code == $odb::dbWireDecoder_ITERM} {
      lappend outline pin [[$decoder getITerm] getName]
    } else {
      lappend outline $code
    }
  }
  return $outline
}

if {$mode eq "widen"} {
  foreach net $trunk {
    if {[$net getWire] eq "NULL"} {
      fail "[$net getName] has no routed wire"
    }
    set before [wire_outline $net]
    $net setNonDefaultRule $wide_rule
    widen_wire $net $wide_rule
    if {[wire_outline $net] ne $before} {
      fail "the widened wire of [$net getName] is not drawn as the routed one"
    }
  }
  save_stage $output
  puts $report [length_table "widened under clock_trunk_wide" wire_lengths]

  # router's checker around the widened wires
  # The whole block needs more than 9.6 GB in the checker, so it runs on boxes around each net's
  # M6 and M7 wires, joined where they come within a margin. Markers that name no trunk net are
  # left out, as the checker also marks the edges of its tiles.
  set margin [expr {2 * $units}]
  set boxes {}
  foreach net $trunk {
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set box {}
    while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$code in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT] && [[$decoder getLayer] getName] in {M6 M7}} {
        lassign [$decoder getPoint] x y
        set box [expr {$box eq "" ? [list $x $y $x $y] : [list [expr {min([lindex $box 0], $x)}] [expr {min([lindex $box 1], $y)}] [expr {max([lindex $box 2], $x)}] [expr {max([lindex $box 3], $y)}]]}]
      }
    }
    if {$box ne ""} {
      lappend boxes [list [expr {[lindex $box 0] - $margin}] [expr {[lindex $box 1] - $margin}] [expr {[lindex $box 2] + $margin}] [expr {[lindex $box 3] + $margin}]]
    }
  }
  set joined 1
  while {$joined} {
    set joined 0
    for {set i 0} {$i < [llength $boxes] && !$joined} {incr i} {
      for {set j [expr {$i + 1}]} {$j < [llength $boxes] && !$joined} {incr j} {
        lassign [lindex $boxes $i] ax0 ay0 ax1 ay1
        lassign [lindex $boxes $j] bx0 by0 bx1 by1
        if {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1} {
          set boxes [lreplace $boxes $j $j]
          set boxes [lreplace $boxes $i $i [list [expr {min($ax0, $bx0)}] [expr {min($ay0, $by0)}] [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}]]]
          set joined 1
        }
      }
    }
  }
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set checked [dict create]
  set box_index 0
  foreach box $boxes {
    set check_report $build_dir/reports/trunk_widen_check_$box_index.rpt
    file delete -force $check_report
    drt::check_drc -box $box -output_file $check_report
    if {![file exists $check_report]} {
      fail "the checker wrote no report $check_report"
    }
    set source [open $check_report]
    set type ""
    foreach line [split [read $source] \n] {
      if {[regexp {^violation type: (.*)$} $line -> type]} {
      } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
        set names [lmap item [regexp -all -inline {\S+} $sources] {regsub {^net:} $item ""}]
        set nets [lmap name $names {expr {[dict exists $trunk_names $name] ? $name : [continue]}}]
      } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
        if {[llength $nets] > 0} {
          dict lappend checked "$type on $layer" "[lindex $nets 0] ($x0, $y0)"
        }
      } elseif {[string trim $line] ne ""} {
        close $source
        fail "unparsed line in $check_report: $line"
      }
    }
    close $source
    incr box_index
  }
  puts $report "router's checker on [llength $boxes] boxes around the M6 and M7 trunk:"
  if {[dict size $checked] == 0} {
    puts $report "  no marker names a trunk net"
  }
  dict for {kind places} $checked {
    puts $report "  $kind: [llength $places], [join [lrange $places 0 3] {, }]"
  }
}

# Extraction follows the write, because it drops the router's patches. Resistance is the sum over
# each net's resistors, vias included, against its routed length. The platform's extraction rules
# hold one width a layer, so this figure does not follow the rule's width.
if {$mode ne "groute"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  set spef_file [file rootname $report_file].spef
  write_spef -nets [dict keys $trunk_names] $spef_file
}

proc spef_resistance {path} {
  set resistance [dict create]
  set names [dict create]
  set source [open $path]
  set net ""
  set section ""
  set scale ""
  while {[gets $source line] >= 0} {
    if {[regexp {^\*R_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      set scale [expr {$value * [dict get {OHM 1.0 KOHM 1000.0} [string toupper $unit]]}]
    } elseif {[regexp {^\*(\d+)\s+(\S+)$} $line -> index name]} {
      dict set names "*$index" $name
    } elseif {[regexp {^\*D_NET\s+(\S+)} $line -> net]} {
      if {[dict exists $names $net]} {
        set net [dict get $names $net]
      }
      set section ""
      dict set resistance $net 0.0
    } elseif {[regexp {^\*(CONN|CAP|RES)\s*$} $line -> section]} {
    } elseif {[regexp {^\*END} $line]} {
      set section ""
    } elseif {$section eq "RES" && [regexp {^\d+\s+\S+\s+\S+\s+(\S+)$} [string trim $line] -> value]} {
      dict set resistance $net [expr {[dict get $resistance $net] + $value}]
    }
  }
  close $source
  if {$scale eq ""} {
    fail "no R_UNIT in $path"
  }
  dict for {net value} $resistance {
    dict set resistance $net [expr {$value * $scale}]
  }
  return $resistance
}

proc resistance_table {path} {
  global trunk units
  set resistance [spef_resistance $path]
  set lines [list [format "%-32s %9s %10s %10s" net length_um ohms ohms_per_um]]
  foreach net $trunk {
    set name [$net getName]
    if {![dict exists $resistance $name]} {
      fail "no resistance for $name in $path"
    }
    set length 0
    dict for {layer value} [expr {[$net getWire] eq "NULL" ? [guide_lengths $net] : [wire_lengths $net]}] {
      if {[string match M* $layer]} {
        incr length $value
      }
    }
    set length [expr {$length / double($units)}]
    set ohms [dict get $resistance $name]
    lappend lines [format "%-32s %9.1f %10.1f %10.3f" $name $length $ohms [expr {$ohms / $length}]]
  }
  return [join $lines \n]
}

if {$mode eq "groute"} {
  set estimate $build_dir/reports/trunk_groute_estimate_slow.spef
  if {![file exists $estimate]} {
    fail "no estimate $estimate"
  }
  puts $report "global-route estimate against guide length ($estimate)"
  puts $report [resistance_table $estimate]
} else {
  puts $report "extracted resistance ($rcx_rules, $spef_file)"
  puts $report [resistance_table $spef_file]
}
close $report
puts "wrote $report_file"
if {[info exists markers] && $markers > 0} {
  fail "$markers router markers after the trunk route"
}
