source flow/settings.tcl
source flow/scan_swap.tcl
load_stage $build_dir/1_synth.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }
proc master_area {master} { return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}] }

# area after the scan swap
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set scan_master [scan_twin $master]
  if {$scan_master ne ""} {
    set master $scan_master
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

# Taps take about 0.25% of the core with the distance and halos below, so they are counted in the outline.
set tap_share 0.0025
set core_needed [expr {($cell_area + $macro_area) / ($target_utilization - $tap_share)}]
set keepout_overlap [expr {($pll_keepout - $core_margin) ** 2}]
puts [format "standard cells %.0f um2 after the scan swap, macros %.0f um2" $cell_area $macro_area]

# Outline 1.5 times as tall as wide: (w - 2m)(1.5w - 2m) is the core with the keep-out, solved for w.
# The width steps by 1.08 um, so that the height is a whole number of 0.27 um rows.
set margin $core_margin
set room [expr {$core_needed + $keepout_overlap - 4.0 * $margin * $margin}]
set width [expr {(5.0 * $margin + sqrt(25.0 * $margin * $margin + 6.0 * $room)) / 3.0}]
set width [expr {ceil($width / 1.08) * 1.08}]
# the specification's die: at most 169.56 x 254.34 um
set width [expr {min($width, 169.56)}]
set height [expr {$aspect_ratio * $width}]
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$width - $margin}]
set core_y1 [expr {$height - $margin}]
puts [format "outline %.2f x %.2f um, core %.2f x %.2f um" $width $height \
  [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]

initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# pll keep-out
# Rows are cut back to its east edge, so that neither cells nor taps nor rails enter it.
set keepout [expr {round($pll_keepout * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keepout} {
    continue
  }
  set site [$row getSite]
  set step [$site getWidth]
  set start [expr {[$box xMin] + int(ceil(double($keepout - [$box xMin]) / $step)) * $step}]
  set sites [expr {([$box xMax] - $start) / $step}]
  set name [$row getName]
  set origin_y [lindex [$row getOrigin] 1]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $start $origin_y $orient HORIZONTAL $sites $step
}
odb::dbBlockage_create $block 0 0 $keepout $keepout
foreach layer [[$db getTech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer 0 0 $keepout $keepout
  }
}

# macros by kind and by the clocks on their pins
set staging {}
set stores {}
set usb_fifos {}
set emu_fifos {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeregfile_64x64"} {
    set clocks [list [clock_port [$inst findITerm wclk]] [clock_port [$inst findITerm rclk]]]
    if {"clk_usb" in $clocks} {
      lappend usb_fifos [list $clocks [$inst getName] $inst]
    } else {
      lappend emu_fifos [list $clocks [$inst getName] $inst]
    }
  } elseif {$master eq "fakeram_256x64"} {
    dict lappend rams [regsub -all {\\?\[[0-9]+\\?\]} [$inst getName] {}] $inst
  } elseif {$master eq "fakeram7_128x64"} {
    set status_store $inst
  }
}
# The command store is the one 256x64 macro whose generate path no other shares, the rest are the staging banks.
dict for {path instances} $rams {
  if {[llength $instances] == 1} {
    lappend stores {*}$instances
    continue
  }
  foreach inst $instances {
    lappend named [list [$inst getName] $inst]
  }
}
foreach entry [lsort -dictionary -index 0 $named] {
  lappend staging [lindex $entry 1]
}
if {[llength $staging] != 16 || [llength $stores] != 1 || ![info exists status_store]
    || [llength $usb_fifos] != 4 || [llength $emu_fifos] != 2} {
  error "macros not recognised: [llength $staging] staging, [llength $stores] command store, [llength $usb_fifos] usb and [llength $emu_fifos] emulator fifos"
}
set command_store [lindex $stores 0]

proc place_at {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus LOCKED
}

# staging array
# Bank pair p sits at height p mod 4 across channel p / 4, its two halves in name order from west to east.
# Every macro faces the channel, and the spare width goes to the strips on either side.
set ram_width 16.72
set ram_height 42.0
set channel 15.0
set spine [expr {2 * $macro_halo}]
set stack_gap 0.54
set west_strip 30.0
set east_strip 25.0
set array_width [expr {4 * $ram_width + 2 * $channel + $spine}]
set array_height [expr {4 * $ram_height + 3 * $stack_gap}]
set spare_width [expr {($core_x1 - $core_x0) - $west_strip - $east_strip - $array_width}]
set spare_height [expr {($core_y1 - $core_y0) - $array_height}]
if {$spare_width < 0 || $spare_height < 45.0} {
  error [format "staging array does not fit: %.1f um across and %.1f um for the bands" $spare_width $spare_height]
}
set array_x0 [expr {$core_x0 + $west_strip + $spare_width * $west_strip / ($west_strip + $east_strip)}]
set south_band [expr {$spare_height * 45.0 / 65.0}]
set array_y0 [expr {$core_y0 + $south_band}]
set column_x [list $array_x0 \
  [expr {$array_x0 + $ram_width + $channel}] \
  [expr {$array_x0 + 2 * $ram_width + $channel + $spine}] \
  [expr {$array_x0 + 3 * $ram_width + 2 * $channel + $spine}]]
set column_orient {MY R0 MY R0}
for {set pair 0} {$pair < 8} {incr pair} {
  set y [expr {$array_y0 + ($pair % 4) * ($ram_height + $stack_gap)}]
  foreach half {0 1} {
    set column [expr {2 * ($pair / 4) + $half}]
    place_at [lindex $staging [expr {2 * $pair + $half}]] [lindex $column_x $column] $y [lindex $column_orient $column]
  }
}
set spine_x [expr {[lindex $column_x 1] + $ram_width + $spine / 2.0}]

# south band: the two stores face each other across a channel under the spine, where the pipe unit
# and the resequencer meet their ports; placement mirrors a store whose logic lands behind it
place_at $command_store [expr {$spine_x - $channel / 2.0 - $ram_width}] $core_y0 MY
place_at $status_store [expr {$spine_x + $channel / 2.0}] $core_y0 R0

# west strip: usb fifos on the core edge facing east, data-out pair below data-in
set fifo_width 8.36
set fifo_height 28.0
set usb_fifos [lsort -index 1 -dictionary [lsort -index 0 $usb_fifos]]
set ingress {}
set egress {}
foreach fifo $usb_fifos {
  if {[lindex $fifo 0 0] eq "clk_usb"} {
    lappend ingress [lindex $fifo 2]
  } else {
    lappend egress [lindex $fifo 2]
  }
}
set usb_stack_height [expr {4 * $fifo_height + 3 * $stack_gap}]
set usb_stack_y0 [expr {$pll_keepout + (($core_y1 - $pll_keepout) - $usb_stack_height) / 2.0}]
set y $usb_stack_y0
foreach inst [concat $ingress $egress] {
  place_at $inst $core_x0 $y MY
  set y [expr {$y + $fifo_height + $stack_gap}]
}
set usb_split [expr {$usb_stack_y0 + 2 * ($fifo_height + $stack_gap)}]

# east strip: emulator fifos on the core edge facing west, receive below transmit
set emu_x [expr {$core_x1 - $fifo_width}]
set emu_mid [expr {($core_y0 + $core_y1) / 2.0}]
foreach fifo $emu_fifos {
  if {"clk_emu_rx" in [lindex $fifo 0]} {
    place_at [lindex $fifo 2] $emu_x [expr {$emu_mid - $stack_gap / 2.0 - $fifo_height}] R0
  } else {
    place_at [lindex $fifo 2] $emu_x [expr {$emu_mid + $stack_gap / 2.0}] R0
  }
}

# pins
proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}
proc pin_at {name layer x y} {
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {0.024 0.2} -force_to_die_boundary
}

# The core clock and its reset enter on the south edge right beside the keep-out, where the scheduler sits.
pin_at clk_core $pin_layer_vertical [expr {$pll_keepout + 1.0}] 0
pin_at rst_core_n $pin_layer_vertical [expr {$pll_keepout + 2.0}] 0

# Each interface is one ordered group, with its clock and reset in the middle, inside a range of its edge.
proc pin_group {names clocks region} {
  set names [lsort -dictionary $names]
  set middle [expr {[llength $names] / 2}]
  set ordered [concat [lrange $names 0 [expr {$middle - 1}]] $clocks [lrange $names $middle end]]
  set_io_pin_constraint -pin_names $ordered -region $region
  set_io_pin_constraint -pin_names $ordered -group -order
}
set top [expr {$height - 2.0}]
set usb_ingress [concat [ports usb_cmd_*] [ports usb_dout_*]]
set usb_egress [concat [ports usb_sts_*] [ports usb_din_*] [ports usb_prime_*]]
pin_group $usb_ingress {clk_usb rst_usb_n} left:[expr {$pll_keepout + 2.0}]-[expr {$usb_split - 0.5}]
pin_group $usb_egress {} left:[expr {$usb_split + 0.5}]-$top
pin_group [ports emu_rx_*] {clk_emu_rx rst_emu_rx_n} right:[expr {$emu_mid - 60.0}]-[expr {$emu_mid - 1.0}]
pin_group [ports emu_tx_*] {clk_emu_tx rst_emu_tx_n} right:[expr {$emu_mid + 1.0}]-[expr {$emu_mid + 60.0}]
pin_group [ports apb_*] {clk_apb rst_apb_n} top:[expr {$width * 0.1}]-[expr {$width * 0.5}]
pin_group [ports scan_*] {} top:[expr {$width * 0.6}]-[expr {$width * 0.9}]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks \
  -exclude left:0-[expr {$pll_keepout + 2.0}] -exclude bottom:0-[expr {$pll_keepout + 0.5}]

# taps, with rows cut around the macros
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# scan flops
puts "swapped [swap_scan_flops] flops to scan flops"

# starting utilization over the core less the keep-out
set used 0.0
foreach inst [$block getInsts] {
  set used [expr {$used + [master_area [$inst getMaster]]}]
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $keepout_overlap}]
puts [format "starting utilization %.1f%% (%.0f um2 of %.0f um2)" [expr {100.0 * $used / $core_area}] $used $core_area]

save_stage $build_dir/2_floorplan.odb
