# Router markers left after the ECO's detailed route.
#
# The ECO's incremental route left one M3 spacing marker between a net and a staging macro's
# obstruction in runs route-6 and route-7: the net came down beside the macro's lower edge and set
# a via on the last M2 track below it. Taking that net's wires off and routing it again alone gave
# the same via 0.1 um further east. So each marker gets a temporary routing obstruction over its
# box, grown by eco_marker_margin_um, on its layer and the layers next to it, the nets named in it
# lose their wires and are routed again, and the obstructions are removed. This repeats up to
# eco_marker_rounds times while markers remain.
set eco_marker_margin_um 0.2
set eco_marker_rounds 2

# A pin without an access point (DRT-1231) stops the router, also on nets that the ECO did not
# touch. The nets of that cell and of its row neighbours lose their wires and the route is run
# again, up to three times, before every signal wire is taken off and the block is routed again.
# Run route-21 stopped so in the marker route, after its main route had passed on the retry.
proc eco_detailed_route {drc_report route_log} {
  set block [ord::get_db_block]
  set site 54
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  for {set attempt 0} {$attempt < 4} {incr attempt} {
    if {![catch {tee -file $route_log [list detailed_route -output_drc $drc_report -drc_report_iter_step 8 -verbose 1]} message]} {
      return
    }
    set log [open $route_log]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $log]]
    close $log
    puts "ECO: detailed route stopped ($message), [expr {[llength $pins] / 2}] pins without access"
    if {$attempt == 3 || [llength $pins] == 0} {
      break
    }
    set unwired 0
    foreach {line pin} $pins {
      set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ ""} $name]]
      }
      if {$inst eq "NULL"} {
        error "ECO: no cell $name for pin $pin"
      }
      set box [$inst getBBox]
      set near [list $inst]
      set row [expr {[dict exists $rows [$box yMin]] ? [dict get $rows [$box yMin]] : {}}]
      foreach entry $row {
        lassign $entry x0 x1 other
        if {$x1 >= [$box xMin] - 4 * $site && $x0 <= [$box xMax] + 4 * $site} {
          lappend near $other
        }
      }
      foreach cell $near {
        foreach iterm [$cell getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr unwired
          }
        }
      }
    }
    puts "ECO: $unwired nets beside those pins lose their wires"
  }
  puts "ECO: routing every signal net again"
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  detailed_route -output_drc $drc_report -drc_report_iter_step 8 -verbose 1
}

# the markers of a detailed_route -output_drc report: a list of {layer x0 y0 x1 y1 nets}
proc eco_read_markers {report} {
  if {![file exists $report]} {
    error "ECO: no router report $report"
  }
  set markers {}
  set nets {}
  set source [open $report]
  foreach line [split [read $source] \n] {
    if {[regexp {^violation type:} $line]} {
      set nets {}
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      # names keep their escapes, as the database holds them
      foreach item [regexp -all -inline {\S+} $sources] {
        if {[regexp {^net:(.+)$} $item -> net]} {
          lappend nets $net
        }
      }
    } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
      lappend markers [list $layer $x0 $y0 $x1 $y1 $nets]
    } elseif {[string trim $line] ne ""} {
      close $source
      error "ECO: unparsed line in $report: $line"
    }
  }
  close $source
  return $markers
}

proc eco_clear_markers {report} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  for {set round 1} {$round <= $::eco_marker_rounds} {incr round} {
    set markers [eco_read_markers $report]
    puts "ECO markers: round $round, [llength $markers] markers in $report"
    if {[llength $markers] == 0} {
      return 0
    }
    set obstructions {}
    set nets [dict create]
    foreach marker $markers {
      lassign $marker layer_name x0 y0 x1 y1 names
      set layer [$tech findLayer $layer_name]
      if {$layer eq "NULL"} {
        error "ECO: marker on an unknown layer $layer_name"
      }
      set m $::eco_marker_margin_um
      set level [$layer getRoutingLevel]
      foreach neighbour [list [$tech findRoutingLayer [expr {$level - 1}]] $layer \
                             [$tech findRoutingLayer [expr {$level + 1}]]] {
        if {$neighbour eq "NULL"} {
          continue
        }
        lappend obstructions [odb::dbObstruction_create $block $neighbour \
          [expr {round(($x0 - $m) * $dbu)}] [expr {round(($y0 - $m) * $dbu)}] \
          [expr {round(($x1 + $m) * $dbu)}] [expr {round(($y1 + $m) * $dbu)}]]
      }
      foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          error "ECO: marker names an unknown net $name"
        }
        dict set nets $name $net
      }
      puts "ECO markers: $layer_name ($x0, $y0) - ($x1, $y1), nets [join $names { }]"
    }
    global_route -start_incremental
    dict for {name net} $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    set report [regsub {(_[0-9]+)?\.rpt$} $report "_$round.rpt"]
    eco_detailed_route $report [regsub {\.rpt$} $report .log]
    foreach obstruction $obstructions {
      odb::dbObstruction_destroy $obstruction
    }
  }
  set left [llength [eco_read_markers $report]]
  puts "ECO markers: $left left after $::eco_marker_rounds rounds"
  return $left
}
