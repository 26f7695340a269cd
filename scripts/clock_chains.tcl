# Clock path of every macro clock pin, stage by stage, at one corner: each driver's cell and the
# arrival at its output, from the pin back to the port. LAYOUT names the database, PARASITICS the
# folder of sign-off's extraction and CORNER is slow or fast.
source flow/settings.tcl
source flow/skew_schedule.tcl
set layout [expr {[info exists ::env(LAYOUT)] ? $::env(LAYOUT) : "$build_dir/final/uasp.odb"}]
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "build/signoff/uasp/parasitics"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
if {$corner ni {slow fast}} {
  puts "CLOCK CHAINS FAIL: CORNER must be slow or fast, not '$corner'"
  exit 1
}
set process [dict get {slow SS fast FF} $corner]
foreach path [list $layout $parasitics/$process.spef] {
  if {![file exists $path]} {
    puts "CLOCK CHAINS FAIL: missing file $path"
    exit 1
  }
}

source $platform_dir/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach {group version} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_$version
  }
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}
read_db $layout
set ::clock_tree_built 1
read_sdc $func_sdc
read_spef $parasitics/$process.spef
find_timing_paths -path_delay max -group_path_count 1

set sinks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[string match *clk [[$iterm getMTerm] getName]]} {
      lappend sinks [sink_name $iterm]
    }
  }
}
if {[llength $sinks] == 0} {
  puts "CLOCK CHAINS FAIL: no macro clock pin in $layout"
  exit 1
}
foreach clock {clk_core clk_usb clk_emu_rx clk_emu_tx} {
  puts [format "mean %-11s %6.1f ps" $clock [flop_mean [get_clocks $clock]]]
}
foreach name [lsort -dictionary $sinks] {
  set line [format "%-62s %6.1f :" $name [pin_arrival $name]]
  set net [[[ord::get_db_block] findITerm $name] getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set cell [string map {_ASAP7_75t {}} [[$inst getMaster] getName]]
    append line [format " %s@%.1f" $cell [pin_arrival "[$inst getName]/[[$driver getMTerm] getName]"]]
    set net [driver_input_net $inst]
    if {$net eq ""} {
      break
    }
  }
  puts $line
}
puts "CLOCK CHAINS written for [llength $sinks] macro clock pins at the $corner corner"
