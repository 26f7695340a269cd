# ASAP7 has no scan twin for DFFHQx4, so synthesis maps to DFFHQN only. SDFH takes the same D, CLK and QN,
# with QN the inverse of the selected input, so a chain inverts at every flop and the function is unchanged.

proc scan_twin {master} {
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    return ""
  }
  set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "no scan twin for [$master getName]"
  }
  return $twin
}

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_port_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

# clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set port [input_port_of $net]
    if {$port ne ""} {
      return [$port getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm CLK]
    } elseif {[is_repeater $inst]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# clock net at a clock pin, back through buffers and inverters: a clock gate's output or the port's net
proc clock_branch {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    if {[input_port_of $net] ne ""} {
      return $net
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return $net
    }
    if {![is_repeater $inst]} {
      return ""
    }
    set iterm [$inst findITerm A]
  }
  return ""
}

# what drives an input pin, through buffers and inverters: {port BTERM}, {inst INST} or {}
proc data_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    set port [input_port_of $net]
    if {$port ne ""} {
      return [list port $port]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    if {![is_repeater $inst]} {
      return [list inst $inst]
    }
    set iterm [$inst findITerm A]
  }
  return {}
}

# the input pins that an output pin reaches, through buffers and inverters
proc data_sinks {iterm} {
  set sinks {}
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  if {[llength [$net getBTerms]] > 0} {
    lappend sinks port
  }
  foreach sink [$net getITerms] {
    if {![$sink isInputSignal]} {
      continue
    }
    set inst [$sink getInst]
    if {[is_repeater $inst]} {
      lappend sinks {*}[data_sinks [$inst findITerm Y]]
    } else {
      lappend sinks $sink
    }
  }
  return $sinks
}

proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set enable_port [$block findBTerm scan_enable]
  set enable [$enable_port getNet]
  if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block scan_enable]
    $enable_port connect $enable
  }
  set count 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [$inst getMaster]]
    if {$twin eq ""} {
      continue
    }
    set name [$inst getName]
    set scan [odb::dbInst_create $block $twin ${name}_swap]
    foreach pin {CLK D QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    odb::dbInst_destroy $inst
    $scan rename $name
    incr count
  }
  return $count
}

# Flops are stitched into chains that each stay in one clock domain, grouped by clock branch
# (a clock gate's output or the ungated clock) and by location within a branch. A synchronizer's
# first stage is kept directly ahead of the stage it feeds, so that no chain ends on it and its
# output still reaches only the next flop.
#
# Where a chain passes from one branch to the next, a lockup latch on the ungated clock, transparent
# while the clock is low, holds the last flop's output until the falling edge. The two branches can
# then be skewed by up to half a cycle without a shift hold miss.
proc stitch_scan_chains {chain_count reset_ports report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # domains
  set flops {}
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
      continue
    }
    set domain [clock_port [$inst findITerm CLK]]
    if {$domain eq ""} {
      error "scan flop [$inst getName] has no clock port"
    }
    dict set flops $inst $domain
    dict set branches $inst [clock_branch [$inst findITerm CLK]]
  }

  # synchronizer stages, followed from each first stage while one flop alone is fed
  set follower {}
  set first_stages {}
  dict for {inst domain} $flops {
    set source [data_source [$inst findITerm D]]
    lassign $source kind object
    set foreign 0
    if {$kind eq "port" && [$object getName] in $reset_ports} {
      set foreign 1
    } elseif {$kind eq "inst" && [dict exists $flops $object] && [dict get $flops $object] ne $domain} {
      set foreign 1
    }
    if {$foreign} {
      lappend first_stages $inst
    }
  }
  set grouped {}
  set units {}
  foreach first $first_stages {
    set unit [list $first]
    set current $first
    while {1} {
      set sinks [data_sinks [$current findITerm QN]]
      if {[llength $sinks] != 1 || [lindex $sinks 0] eq "port"} {
        break
      }
      set next [[lindex $sinks 0] getInst]
      if {![dict exists $flops $next] || [[lindex $sinks 0] getMTerm] ne [[$next getMaster] findMTerm D]
          || [dict get $flops $next] ne [dict get $flops $first] || [dict exists $grouped $next]} {
        break
      }
      lappend unit $next
      dict set grouped $next 1
      set current $next
    }
    if {[llength $unit] < 2} {
      error "synchronizer first stage [$first getName] does not feed one flop alone"
    }
    dict set grouped $first 1
    lappend units $unit
  }
  dict for {inst domain} $flops {
    if {![dict exists $grouped $inst]} {
      lappend units [list $inst]
    }
  }
  foreach unit $units {
    foreach inst $unit {
      if {[dict get $branches $inst] ne [dict get $branches [lindex $unit 0]]} {
        error "synchronizer stages [[lindex $unit 0] getName] and [$inst getName] are on different clock branches"
      }
    }
  }

  # chains shared out so that the longest is as short as it can be
  set members {}
  foreach unit $units {
    set inst [lindex $unit 0]
    set box [$inst getBBox]
    dict lappend members [dict get $flops $inst] [list [$box xMin] [$box yMin] $unit]
  }
  set domains [dict keys $members]
  if {[llength $domains] > $chain_count} {
    error "[llength $domains] clock domains for $chain_count chains"
  }
  foreach domain $domains {
    set size($domain) 0
    foreach member [dict get $members $domain] {
      incr size($domain) [llength [lindex $member 2]]
    }
    set chains($domain) 1
  }
  for {set spare [expr {$chain_count - [llength $domains]}]} {$spare > 0} {incr spare -1} {
    set longest [lindex $domains 0]
    foreach domain $domains {
      if {double($size($domain)) / $chains($domain) > double($size($longest)) / $chains($longest)} {
        set longest $domain
      }
    }
    incr chains($longest)
  }

  # serpentine order in bands of 40 rows, then branches in the order that the serpentine meets them,
  # cut into chains of equal length
  set band [expr {round(10.8 * $dbu)}]
  set chain 0
  set lines {}
  foreach domain [lsort $domains] {
    set ordered {}
    foreach member [dict get $members $domain] {
      lassign $member x y unit
      set row [expr {$y / $band}]
      set key [expr {$row % 2 ? -$x : $x}]
      lappend ordered [list $row $key $unit]
    }
    set ordered [lsort -integer -index 0 [lsort -integer -index 1 $ordered]]
    set rank {}
    set ranked {}
    foreach entry $ordered {
      set branch [dict get $branches [lindex $entry 2 0]]
      if {![dict exists $rank $branch]} {
        dict set rank $branch [dict size $rank]
      }
      lappend ranked [list [dict get $rank $branch] {*}$entry]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 $ranked] {
      lappend ordered [lrange $entry 1 end]
    }
    set length [expr {double($size($domain)) / $chains($domain)}]
    set count 0
    set taken 0
    set current {}
    foreach entry $ordered {
      set unit [lindex $entry 2]
      lappend current {*}$unit
      incr taken [llength $unit]
      if {$taken >= ($count + 1) * $length - 0.5 && $count < $chains($domain) - 1} {
        lappend lines [list $chain $domain $current]
        set current {}
        incr count
        incr chain
      }
    }
    lappend lines [list $chain $domain $current]
    incr chain
  }

  # connections
  set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
  set out [open $report w]
  foreach line $lines {
    lassign $line index domain chain
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$index\]"]
      $scan_in connect $net
    }
    set latches {}
    set previous ""
    foreach inst $chain {
      if {$previous ne "" && [dict get $branches $inst] ne [dict get $branches $previous]} {
        set name "scan_lockup_${index}_[llength $latches]"
        set latch [odb::dbInst_create $block $lockup_master $name]
        [$latch findITerm D] connect $net
        [$latch findITerm CLK] connect [[$block findBTerm $domain] getNet]
        set net [odb::dbNet_create $block ${name}_q]
        [$latch findITerm Q] connect $net
        # Placed beside the branch's last flop, so that the hop to the next branch lies on the
        # latch output and not on that flop's functional net.
        $latch setLocation {*}[$previous getLocation]
        $latch setPlacementStatus PLACED
        lappend latches [list $name [$previous getName] [$inst getName]]
      }
      set previous $inst
      [$inst findITerm SI] connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_chain${index}_[llength [$block getNets]]"]
        $output connect $net
      }
    }
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
      set loads 0
      foreach iterm [$old getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach iterm [$old getITerms] {
          set inst [$iterm getInst]
          if {[string match TIE* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
          }
        }
        odb::dbNet_destroy $old
      }
    }
    buffer_port $scan_in
    buffer_port $scan_out
    # every SDFH output is QN, so the chain inverts once a flop
    puts $out "chain $index domain $domain flops [llength $chain] inversions [llength $chain]\
      latches [llength $latches] first [[lindex $chain 0] getName] last [[lindex $chain end] getName]"
    foreach latch $latches {
      puts $out "latch [lindex $latch 0] chain $index clock $domain after [lindex $latch 1] before [lindex $latch 2]"
    }
  }
  close $out
  global_connect
  return [llength $lines]
}

# A buffer at a scan port, set beside its pin. The chains are stitched after buffer_ports has run,
# so without it a scan input meets a flop or latch directly, and a scan output shares the last
# flop's functional net (run route-3: 9 scan inputs with no port buffer).
proc buffer_port {bterm} {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  set name [regsub -all {[][]} [$bterm getName] _]
  set inst [odb::dbInst_create $block $master "${name}port_buffer"]
  set inner [odb::dbNet_create $block "${name}port_net"]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $inner
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}
