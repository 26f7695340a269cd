# Interface tree roots delayed towards the core's mean arrival.
#
# In shift mode one test clock drives all five clock ports. The USB, emulator transmit and APB
# trees are short (about 80 to 230 ps at the slow corner after routing) and the core tree long
# (mean 335 ps), so outputs launched from the interface registers reach their ports before the
# test clock's mean arrival, which is what the shift-mode port budgets count from, and miss
# output hold (run route-3: -109 ps on 102 outputs). A chain of buffers between each of these
# clock ports and its tree's root moves the whole tree later. In the functional mode the port
# budgets of these clocks count from their own mean arrival, and their crossings are bounded
# without clock latency, so the chain costs them nothing there. The emulator receive tree is left
# short, since its inputs are timed at the pin.
#
# The chain grows one buffer at a time until the domain's mean arrival at the slow corner, on
# placement parasitics, reaches the core's mean plus root_delay_lead_ps. Placement parasitics
# read the core's mean about a quarter under the extracted figure (245 against 335 ps in run
# route-3), and the chain, being short wire, much less so: the lead covers part of that gap.

proc domain_mean {clock} {
  return [flop_mean $clock]
}

proc delay_clock_root {port master_name limit target_ps} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set sinks [$port_net getITerms]
  # the chain sits between the port and its sinks, beside the first, which is the tree's root buffer
  set anchor [lindex $sinks 0]
  set anchor_pin "[[$anchor getInst] getName]/[[$anchor getMTerm] getName]"
  lassign [[$anchor getInst] getLocation] x y
  set mean [domain_mean $port]
  set needed [expr {$target_ps - $mean}]
  set start [pin_arrival $anchor_pin]
  set added 0.0
  set tail $port_net
  set count 0
  while {$added < $needed && $count < $limit} {
    set inst [odb::dbInst_create $block $master "clock_delay_${port}_$count"]
    set net [odb::dbNet_create $block "clock_delay_${port}_${count}_y"]
    $net setSigType CLOCK
    [$inst findITerm A] connect $tail
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $net
    }
    [$inst findITerm Y] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set tail $net
    incr count
    estimate_parasitics -placement
    set added [expr {[pin_arrival $anchor_pin] - $start}]
  }
  puts [format "%-11s mean arrival %.1f ps, %d delay buffers add %.1f ps (target %.1f ps)" \
    $port $mean $count $added $target_ps]
  return $count
}

proc delay_interface_roots {ports master_name limit lead_ps} {
  estimate_parasitics -placement
  set core_mean [domain_mean clk_core]
  puts [format "clk_core mean arrival %.1f ps at the slow corner, placement parasitics" $core_mean]
  foreach port $ports {
    delay_clock_root $port $master_name $limit [expr {$core_mean + $lead_ps}]
  }
}
