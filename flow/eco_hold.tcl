# Hold misses on the routed block, for the ECO, one mode and corner a session (ECO_MODE func or
# shift, ECO_CORNER slow or fast), as sign-off times them: with both corners loaded in one session
# the fast corner reads the wrong delays, and the ECO's own two-corner session missed a
# functional hold of -13.9 ps at the fast corner on a staging macro's input (run route-5). Each
# hold endpoint under eco_hold_margin_ps on sign-off's parasitics is listed with its slack, and
# the ECO puts delay buffers in front of it. In run route-5 the pre-ECO sign-off also found scan
# paths from a scan input port to a late core register short by up to 27 ps in shift mode. At a
# margin of 5 ps, one such path came out of the ECO 0.013 ps short at the fast corner (run
# route-11), so the margin is 8 ps.
source flow/settings.tcl
set ::clock_tree_built 1
set eco_hold_margin_ps 8
set mode $::env(ECO_MODE)
set corner $::env(ECO_CORNER)
set process [dict get {slow SS fast FF} $corner]
source flow/gate_liberty.tcl
source $platform_dir/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach {group version} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    set library $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_$version
    if {$group eq "SEQ"} {
      set library [gate_liberty $library $build_dir/eco_liberty/$corner]
    }
    read_liberty $library
  }
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}
read_db [expr {[info exists ::env(ECO_IN)] ? $::env(ECO_IN) : "$build_dir/7_1_droute.odb"}]
set parasitics [expr {[info exists ::env(ECO_PARASITICS)] ? $::env(ECO_PARASITICS) : "$build_dir/eco_signoff/parasitics"}]
if {![file exists $parasitics/$process.spef]} {
  error "ECO hold: no parasitics $parasitics/$process.spef"
}
# The parasitics come first: the port budgets count from the clocks' mean arrival, which the SDC
# reads off the timed tree.
read_spef $parasitics/$process.spef
read_sdc constraints/$mode.sdc
set out [open $build_dir/reports/7_2_eco_hold_${mode}_$corner.txt w]
set count 0
foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $eco_hold_margin_ps] {
  set name [get_full_name [get_property $path endpoint]]
  set slack [format %.1f [get_property $path slack]]
  # An output port is listed by the input of the buffer that drives it. The shift-mode output hold
  # counts from the test clock's mean arrival, which follows the core tree, so a later core tree
  # leaves the USB outputs short: -16.3 ps at the fast corner before the ECO in run route-16,
  # where the ECO had left ports to sign-off.
  if {[string first / $name] < 0} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "ECO hold: no net on the output port $name"
    }
    set buffer ""
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq "" || ![string match "BUF*" [[$buffer getMaster] getName]]} {
      error "ECO hold: the output port $name is not driven by a buffer"
    }
    puts "ECO hold ($mode): port $name at $slack ps, listed at [$buffer getName]/A"
    set name "[$buffer getName]/A"
  }
  puts $out "$name $slack"
  incr count
}

# The data pins of the registers that the ECO's leaf split will clock later, listed with the
# split's allowance taken off their slack.
source flow/eco_leaves.tcl
set block [ord::get_db_block]
set reach [expr {round($eco_leaf_reach_um * [$block getDbUnitsPerMicron])}]
set split_pins 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [far_leaf_sinks $net $reach] {
    set inst [$iterm getInst]
    foreach data {D SI} {
      if {[$inst findITerm $data] eq "NULL"} {
        continue
      }
      set pin [get_pins -quiet "[$inst getName]/$data"]
      if {$pin eq ""} {
        continue
      }
      set path [lindex [find_timing_paths -path_delay min -to $pin -group_path_count 1] 0]
      if {$path eq ""} {
        continue
      }
      set slack [expr {[get_property $path slack] - $eco_split_allowance_ps}]
      if {$slack < $eco_hold_margin_ps} {
        puts $out "[get_full_name $pin] [format %.1f $slack]"
        incr split_pins
      }
    }
  }
}
puts "ECO hold ($mode): $split_pins data pins of registers to be split listed with a $eco_split_allowance_ps ps allowance"
close $out
puts "ECO hold ($mode): $count hold endpoints under $eco_hold_margin_ps ps listed at the $corner corner"
