source flow/settings.tcl
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "$build_dir/views"}]
set abstract [expr {[info exists ::env(DROP_IN_LEF)] ? $::env(DROP_IN_LEF) : "$views/uasp.lef"}]
set block_lib [expr {[info exists ::env(DROP_IN_LIB)] ? $::env(DROP_IN_LIB) : "$views/uasp_func_slow_late.lib"}]
set pll_size [expr {[info exists ::env(PLL_SIZE)] ? $::env(PLL_SIZE) : $pll_keepout}]
set strap_pitch [expr {[info exists ::env(M8_PITCH)] ? $::env(M8_PITCH) : 10.8}]
set work $build_dir/drop_in
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
file mkdir $work

proc fail {message} {
  puts "DROP-IN FAIL: $message"
  exit 1
}

foreach path [list $tech_lef $cell_lef $abstract] {
  if {![file exists $path]} {
    fail "missing file $path"
  }
}
if {![string is double -strict $pll_size] || $pll_size <= 0} {
  fail "PLL_SIZE '$pll_size' is not a size in um"
}
if {![string is double -strict $strap_pitch] || $strap_pitch <= 0} {
  fail "M8_PITCH '$strap_pitch' is not a pitch in um"
}

# placeholder pll: one output on M5 at its south edge, 2 um in from its east edge, on an M5 track
# once the pll sits at the block's origin
set track 0.048
set pll_pin_x [expr {0.012 + $track * round(($pll_size - 2.0 - 0.012) / $track)}]
set channel [open $work/pll.lef w]
puts $channel "# written by scripts/drop_in.tcl: a placeholder PLL of $pll_size x $pll_size um"
puts $channel "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $channel "MACRO pll\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE $pll_size BY $pll_size ;"
puts $channel "  PIN clk_out\n    DIRECTION OUTPUT ;\n    USE CLOCK ;\n    PORT\n      LAYER M5 ;"
puts $channel [format "        RECT %.3f 0 %.3f 0.2 ;" [expr {$pll_pin_x - 0.012}] [expr {$pll_pin_x + 0.012}]]
puts $channel "    END\n  END clk_out\n  OBS"
foreach layer {M1 M2 M3} {
  puts $channel "    LAYER $layer ;\n      RECT 0 0 $pll_size $pll_size ;"
}
puts $channel "  END\nEND pll\n\nEND LIBRARY"
close $channel

# The kit's technology LEF leaves OVERLAP out, and the abstract gives the outline less the notch on it.
if {[catch {
  read_lef $tech_lef
  odb::dbTechLayer_create [ord::get_db_tech] OVERLAP OVERLAP
  read_lef $cell_lef
  read_lef $abstract
  read_lef $work/pll.lef
} message]} {
  fail "cannot read the LEF files: $message"
}
set db [ord::get_db]
set block_master [$db findMaster uasp]
set pll_master [$db findMaster pll]
if {$block_master eq "NULL"} {
  fail "no macro uasp in $abstract"
}
if {[$block_master findMTerm clk_core] eq "NULL"} {
  fail "uasp has no pin clk_core in $abstract"
}

# timing libraries: the view if there is one, else a stub from the LEF pins
proc stub_library {master path} {
  set buses {}
  set order {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$mterm getName]
    set direction [string tolower [$mterm getIoType]]
    if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base bit]} {
      if {![dict exists $buses $base]} {
        lappend order $base
      }
      dict lappend buses $base $bit
      dict set directions $base $direction
    } else {
      lappend order $name
      dict set directions $name $direction
    }
  }
  set cell [$master getName]
  set channel [open $path w]
  puts $channel "/* written by scripts/drop_in.tcl from the pins of $cell, without timing */"
  puts $channel "library (${cell}_stub) {\n  delay_model : table_lookup ;\n  time_unit : \"1ps\" ;\n  voltage_unit : \"1V\" ;"
  puts $channel "  current_unit : \"1mA\" ;\n  pulling_resistance_unit : \"1kohm\" ;\n  capacitive_load_unit (1, ff) ;"
  set widths {}
  foreach base $order {
    if {[dict exists $buses $base]} {
      dict set widths [llength [dict get $buses $base]] 1
    }
  }
  foreach width [lsort -integer [dict keys $widths]] {
    puts $channel "  type (bus_$width) {\n    base_type : array ;\n    data_type : bit ;\n    bit_width : $width ;"
    puts $channel "    bit_from : [expr {$width - 1}] ;\n    bit_to : 0 ;\n    downto : true ;\n  }"
  }
  puts $channel "  cell ($cell) {\n    area : [expr {double([$master getWidth]) * [$master getHeight] / 1e6}] ;\n    dont_use : true ;"
  foreach base $order {
    set direction [dict get $directions $base]
    if {[dict exists $buses $base]} {
      set bits [lsort -integer [dict get $buses $base]]
      if {[lindex $bits 0] != 0 || [lindex $bits end] != [llength $bits] - 1} {
        close $channel
        fail "$cell bus $base is not numbered 0 to [expr {[llength $bits] - 1}]"
      }
      puts $channel "    bus ($base) {\n      bus_type : bus_[llength $bits] ;\n      direction : $direction ;\n    }"
    } else {
      puts $channel "    pin ($base) {\n      direction : $direction ;"
      if {[string match clk_* $base]} {
        puts $channel "      clock : true ;"
      }
      puts $channel "    }"
    }
  }
  puts $channel "  }\n}"
  close $channel
}

if {[file exists $block_lib]} {
  set block_timing $block_lib
} else {
  set block_timing $work/uasp_stub.lib
  stub_library $block_master $block_timing
  puts "no view $block_lib, so the stub $block_timing is used"
}
stub_library $pll_master $work/pll_stub.lib
if {[catch {
  read_liberty $block_timing
  read_liberty $work/pll_stub.lib
} message]} {
  fail "cannot read the timing libraries: $message"
}
if {[get_lib_cells -quiet */uasp] eq "" || [get_lib_pins -quiet */uasp/clk_core] eq ""} {
  fail "$block_timing has no cell uasp with a pin clk_core"
}

# top: the pll drives clk_core and a port rst_core_n, the block's other south pin; every other port of
# the block is left open
set channel [open $work/uasp_drop_in.v w]
puts $channel "// written by scripts/drop_in.tcl"
puts $channel "module uasp_drop_in (rst_core_n);\n  input rst_core_n;\n  wire clk_core;\n  pll u_pll (.clk_out(clk_core));"
puts $channel "  uasp u_uasp (.clk_core(clk_core), .rst_core_n(rst_core_n));\nendmodule"
close $channel
if {[catch {
  read_verilog $work/uasp_drop_in.v
  link_design uasp_drop_in
} message]} {
  fail "cannot link the top: $message"
}

# The block sits at a multiple of every track pitch and of the row height, so that its pins stay on
# the top's tracks. The margin leaves room to route south of the block.
set margin 17.28
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set block_width [expr {double([$block_master getWidth]) / $dbu}]
set block_height [expr {double([$block_master getHeight]) / $dbu}]
set die_width [expr {$block_width + 2 * $margin}]
set die_height [expr {$block_height + 2 * $margin}]
if {[catch {
  initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 2.16 2.16 [expr {$die_width - 2.16}] [expr {$die_height - 2.16}]] -site asap7sc7p5t
  source $platform_dir/openRoad/make_tracks.tcl
} message]} {
  fail "floorplan: $message"
}

set top [ord::get_db_block]
set block_inst [$top findInst u_uasp]
set pll_inst [$top findInst u_pll]
set origin [expr {round($margin * $dbu)}]
foreach inst [list $block_inst $pll_inst] {
  $inst setOrient R0
  $inst setLocation $origin $origin
  $inst setPlacementStatus FIRM
}
puts [format "uasp at (%.2f, %.2f) um, %.2f x %.2f um; pll at (%.2f, %.2f) um, %s x %s um" \
  $margin $margin $block_width $block_height $margin $margin $pll_size $pll_size]

# the reset port on the top's south edge, under the pll and on an M5 track
set port_x [expr {0.012 + $track * round(($margin + $pll_size - 3.0 - 0.012) / $track)}]
if {[catch {place_pin -pin_name rst_core_n -layer M5 -location [list $port_x 0] -pin_size {0.024 0.2}} message]} {
  fail "cannot place the port rst_core_n: $message"
}

# placement
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}

# The placer does not judge one macro against another, so the pll is checked against every shape of
# the block's abstract, its outline on OVERLAP included.
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}
proc touch {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}
set pll_box [$pll_inst getBBox]
set pll_rect [list [$pll_box xMin] [$pll_box yMin] [$pll_box xMax] [$pll_box yMax]]
set die [$top getDieArea]
if {[$pll_box xMin] < [$die xMin] || [$pll_box yMin] < [$die yMin] || [$pll_box xMax] > [$die xMax] || [$pll_box yMax] > [$die yMax]} {
  fail "the pll leaves the die"
}
# both instances are unrotated, so a master's shape moves by its instance's origin
proc placed {inst box} {
  lassign [$inst getOrigin] x y
  return [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
}
set shapes {}
foreach box [$block_master getObstructions] {
  lappend shapes [list [[$box getTechLayer] getName] $box]
}
foreach mterm [$block_master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list "[[$box getTechLayer] getName] pin [$mterm getName]" $box]
    }
  }
}
set clashes {}
set outline_shapes 0
foreach shape $shapes {
  lassign $shape label box
  if {[string match "OVERLAP*" $label]} {
    incr outline_shapes
  }
  if {[overlap [placed $block_inst $box] $pll_rect]} {
    dict incr clashes $label
  }
}
if {[dict size $clashes] > 0} {
  set list {}
  foreach label [lsort -dictionary [dict keys $clashes]] {
    lappend list "$label ([dict get $clashes $label])"
  }
  fail "the pll overlaps the block's abstract on [dict size $clashes] layers and pins: [join $list {, }]"
}
if {$outline_shapes == 0} {
  fail "$abstract gives no outline on OVERLAP, so a placer sees the whole rectangle"
}
puts "placement: check_placement passed and the pll is clear of every shape of the abstract"

# Supplies: M8 straps of the top across the block's supply pins, joined to them by a macro grid as a
# top's grid would be. The block's pins must take the vias on their own layer, clear of its cover, and
# every pin must take some, since the pins lie over the block's macros and are not joined to each
# other on M7. A failure here is kept, and the top is routed all the same, so that the clock pins are
# still judged.
set supply_layer M7
set supply_problems {}
set supplies {}
proc supply_fail {message} {
  lappend ::supply_problems $message
  puts "supplies: $message"
}
foreach net_name {VDD VSS} type {POWER GROUND} {
  if {[$top findNet $net_name] eq "NULL"} {
    set net [odb::dbNet_create $top $net_name]
    $net setSpecial
    $net setSigType $type
  }
}
if {[catch {
  add_global_connection -net VDD -inst_pattern {u_uasp} -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern {u_uasp} -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS
  define_pdn_grid -name top -voltage_domains CORE -pins M8
  add_pdn_stripe -grid top -layer M8 -width 0.48 -spacing 0.4 -pitch $strap_pitch -offset 2.0
  define_pdn_grid -name block -voltage_domains CORE -macro -instances u_uasp
  add_pdn_connect -grid block -layers [list $supply_layer M8] -cut_pitch {0.08 0.08}
  pdngen
} message]} {
  supply_fail "pdngen stopped: $message"
}
foreach net_name [expr {[llength $supply_problems] ? {} : {VDD VSS}}] {
  set net [$top findNet $net_name]
  set cuts 0
  set cut_boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      lassign [$box getViaXY] x y
      foreach cut [$via getBoxes] {
        if {[[$cut getTechLayer] getName] eq "V7"} {
          incr cuts
          lappend cut_boxes [list [expr {[$cut xMin] + $x}] [expr {[$cut yMin] + $y}] [expr {[$cut xMax] + $x}] [expr {[$cut yMax] + $y}]]
        }
      }
    }
  }
  set mterm [$block_master findMTerm $net_name]
  if {$mterm eq "NULL"} {
    supply_fail "the abstract has no pin $net_name"
    continue
  }
  set pin_shapes 0
  set missed {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne $supply_layer} {
        continue
      }
      incr pin_shapes
      set rect [placed $block_inst $box]
      set joined 0
      foreach cut $cut_boxes {
        if {[overlap $cut $rect]} {
          set joined 1
          break
        }
      }
      if {!$joined} {
        lappend missed [format "(%.3f, %.3f)" [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
      }
    }
  }
  if {$pin_shapes == 0} {
    supply_fail "the block's $net_name pin has no shape on $supply_layer"
    continue
  }
  if {[llength $missed] > 0} {
    supply_fail "[llength $missed] of the block's $pin_shapes $net_name pin shapes on $supply_layer take no V7 cut, the first at [lindex $missed 0] in the block"
    continue
  }
  set pins 0
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $block_inst} {
      incr pins
    }
  }
  if {$pins == 0} {
    supply_fail "the block's $net_name pin is not on the net $net_name"
    continue
  }
  if {$cuts == 0} {
    supply_fail "no V7 cut joins the top's M8 straps to the block's $net_name pins on $supply_layer"
    continue
  }
  if {[catch {check_power_grid -net $net_name} message]} {
    supply_fail "check_power_grid -net $net_name: $message"
    continue
  }
  lappend supplies "$net_name $cuts V7 cuts on $pin_shapes pin shapes"
}
if {[llength $supply_problems] == 0} {
  puts "supplies: the top's M8 straps at a pitch of $strap_pitch um reach every pin shape of the block on $supply_layer ([join $supplies {, }])"
}

# route
set_routing_layers -signal M2-M7
file delete $work/drc.rpt
if {[catch {
  global_route
  detailed_route -output_drc $work/drc.rpt -verbose 0
} message]} {
  fail "routing: $message"
}
if {![file exists $work/drc.rpt]} {
  fail "the router wrote no marker report $work/drc.rpt"
}
set channel [open $work/drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
if {$markers > 0} {
  fail "the router left $markers markers, see $work/drc.rpt"
}

# each wire must reach every pin of its net on the pin's own layer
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
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set walker [odb::dbWirePathItr]
set summary {}
foreach name {clk_core rst_core_n} {
  set net [$top findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    fail "$name has no wire"
  }
  set pins {}
  foreach iterm [$net getITerms] {
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        lappend pins [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[$box getTechLayer] getName] \
          [placed [$iterm getInst] $box]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pins [list "port [$bterm getName]" [[$box getTechLayer] getName] \
          [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
    }
  }
  set reached {}
  set layers {}
  set length 0.0
  $walker begin $wire
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        dict set layers [[$shape getTechLayer] getName] 1
        set length [expr {$length + double(max([$shape getDX], [$shape getDY]) - min([$shape getDX], [$shape getDY])) / $dbu}]
      }
      puts [format "route %-10s %-4s %8.3f %8.3f %8.3f %8.3f" $name [expr {[$shape isVia] ? "via" : [[$shape getTechLayer] getName]}] \
        {*}[lmap value [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] {expr {double($value) / $dbu}}]]
      foreach item [metal_boxes $shape] {
        lassign $item layer rect
        foreach pin $pins {
          lassign $pin owner pin_layer pin_rect
          if {$layer eq $pin_layer && [touch $rect $pin_rect]} {
            dict set reached $owner 1
          }
        }
      }
    }
  }
  foreach pin $pins {
    if {![dict exists $reached [lindex $pin 0]]} {
      fail "the wire of $name does not reach [lindex $pin 0]"
    }
  }
  lappend summary [format "%s %.2f um on %s" $name $length [join [lsort [dict keys $layers]] {, }]]
}
write_def $work/uasp_drop_in.def
if {[llength $supply_problems] > 0} {
  fail "supplies: [join $supply_problems {; }]; [join $summary {; }]; no router marker"
}
puts "DROP-IN PASS: pll of $pll_size x $pll_size um in the notch of $abstract; [join $summary {; }]; [join $supplies {, }] from the top's M8 straps; no router marker"
