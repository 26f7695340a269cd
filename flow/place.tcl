source flow/settings.tcl
source flow/scan_swap.tcl
load_stage $build_dir/3_pdn.odb
file mkdir $build_dir/reports
set block [ord::get_db_block]
set started [clock seconds]
proc elapsed {step} {
  puts [format "-- %s at %d s" $step [expr {[clock seconds] - $::started}]]
}

# tie cells one per load
repair_tie_fanout -separation 1.0 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 1.0 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

# Synthesis buffers are removed and ports buffered first, so that the timing-driven placer
# sizes its own buffers on fewer cells. Without this it took 688 s in run place-1.
remove_buffers
buffer_ports -inputs -outputs

# global placement
global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1

elapsed "global placement"

# The stores' logic lands on whichever side the pipe unit and the resequencer pull it. Each store is
# mirrored in place when most of the placed cells on its nets within 30 um lie behind its pin edge.
proc cells_beside {inst} {
  set box [$inst getBBox]
  set window [expr {30 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {[[$cell getMaster] isBlock]} {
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
  return [list $west $east]
}
set core_bottom [[$block getCoreArea] yMin]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getBBox] yMin] > $core_bottom + [$block getDbUnitsPerMicron]} {
    continue
  }
  lassign [cells_beside $inst] west east
  set orient [$inst getOrient]
  set facing_west [expr {$orient in {R0 MX}}]
  if {($facing_west && $east > $west) || (!$facing_west && $west > $east)} {
    set x_min [[$inst getBBox] xMin]
    $inst setPlacementStatus PLACED
    $inst setOrient [dict get {R0 MY MY R0 MX R180 R180 MX} $orient]
    set origin [$inst getLocation]
    $inst setLocation [expr {[lindex $origin 0] + $x_min - [[$inst getBBox] xMin]}] [lindex $origin 1]
    $inst setPlacementStatus LOCKED
    puts "[$inst getName] turned from $orient to [$inst getOrient] ($west cells west, $east east)"
  }
}

# scan chains by location
set chains [stitch_scan_chains 16 {rst_core_n rst_usb_n rst_emu_rx_n rst_emu_tx_n rst_apb_n} $build_dir/reports/scan_chains.txt]
puts "stitched $chains scan chains"

# every endpoint constrained, every constraint matched
check_setup -verbose > $build_dir/reports/check_setup.rpt
if {[file size $build_dir/reports/check_setup.rpt] > 0} {
  puts [exec head -40 $build_dir/reports/check_setup.rpt]
  error "check_setup is not clean"
}

# repair
estimate_parasitics -placement
repair_design
elapsed "repair_design"
# Before the tree, repair aims at the worst path only and skips the last sizing sweep, which
# keeps the stage inside the CI budget. Endpoint-wide repair follows the clock tree.
repair_timing -setup -repair_tns 0 -skip_last_gasp -max_passes 10

elapsed "repair"

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

elapsed "detailed placement"

# reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
foreach clock [all_clocks] {
  set name [get_name $clock]
  set worst 0.0
  set total 0.0
  foreach path [find_timing_paths -path_group $name -group_path_count 100000 -slack_max 0 -sort_by_slack] {
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    set total [expr {$total + $slack}]
  }
  puts [format "%-12s WNS %8.1f ps  TNS %10.1f ps" $name $worst $total]
}
set reports $build_dir/reports/4_place_paths.rpt
set macros [get_cells -filter "ref_name =~ fake*" *]
report_checks -path_delay max -group_path_count 5 -format end > $reports
foreach {group pattern} {credit_loop *stream_scheduler* crossbar *staging_buffer*} {
  set endpoints [get_pins -quiet $pattern/D]
  puts "== $group"
  if {[llength $endpoints] == 0} {
    puts "no registers match $pattern"
    continue
  }
  report_checks -path_delay max -to $endpoints -format end -group_path_count 1
  report_checks -path_delay max -to $endpoints -fields {fanout cap slew} >> $reports
}
puts "== sram"
report_checks -path_delay max -from $macros -format end -group_path_count 1
report_checks -path_delay max -to $macros -format end -group_path_count 1
report_checks -path_delay max -from $macros >> $reports
report_checks -path_delay max -to $macros >> $reports
puts "== crossings"
foreach from [all_clocks] {
  foreach to [all_clocks] {
    if {$from eq $to} {
      continue
    }
    set path [lindex [find_timing_paths -from [all_registers -clock $from] -to [all_registers -clock $to] -path_delay max -group_path_count 1] 0]
    if {[llength $path] > 0} {
      puts [format "%-11s to %-11s slack %8.1f ps at %s" [get_name $from] [get_name $to] \
        [get_property $path slack] [get_full_name [get_property $path endpoint]]]
      report_checks -from [all_registers -clock $from] -to [all_registers -clock $to] -path_delay max >> $reports
    }
  }
}
elapsed "reports"
save_stage $build_dir/4_place.odb
