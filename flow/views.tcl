# Hand-off views of the routed block for one corner and one mode a session, since with both corners
# loaded the fast view takes the slow corner's clock-to-output. CORNER is slow, typ or fast, MODE func or
# shift. Each mode has its own models, because shift mode's case analysis on scan_enable removes the
# setup checks at the registers' D pins, which a scalar Liberty arc cannot follow.
source flow/settings.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set process [dict get {slow SS typ TT fast FF} $corner]
set mode_sdc [dict get [list func $func_sdc shift constraints/shift.sdc] $mode]
set run [expr {[info exists ::env(RUN)] && $::env(RUN) ne "" ? $::env(RUN) : "unnamed"}]
set database $build_dir/final/uasp.odb
set views $build_dir/views
set work $views/model
file mkdir $work

source flow/gate_liberty.tcl

source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
foreach vt {LVT RVT SLVT} {
  foreach {group version} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    set library $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_$version
    if {$group eq "SEQ"} {
      set library [gate_liberty $library $work/liberty]
    }
    read_liberty $library
  }
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}
read_db $database

# write_timing_model reads a copy of the constraints without the port driving cell, which it would
# count into every arc (about 25 ps at the clock ports).
set ::clock_tree_built 1
set source [open $mode_sdc]
set copy [open $work/${mode}_$corner.sdc w]
set drive {}
foreach line [split [read $source] \n] {
  if {[string match "set_driving_cell*" $line]} {
    lappend drive $line
  } else {
    puts $copy $line
  }
  regexp {^set_load\s+([0-9.]+)\s+\[all_outputs\]} $line -> output_load
}
close $source
close $copy
if {![info exists output_load]} {
  error "views: $mode_sdc sets no load on all outputs"
}

# Parasitics are sign-off's extraction of the routed block. The flow's own extraction put the
# core tree's latest sink at 245.5 ps where sign-off's gives 407 ps (run route-3), and a top
# balanced to the former would miss hold at this block's ports. They are read ahead of the
# constraints as sign-off reads them, because at_mean_arrival picks its register on what is loaded.
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "build/signoff/uasp/parasitics"}]
set spef $parasitics/$process.spef
if {![file exists $spef]} {
  error "views: no parasitics $spef (run signoff first)"
}
read_spef $spef
read_sdc $work/${mode}_$corner.sdc

# sign-off's analysis settings
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# write_timing_model gives the pins, their capacitance and the load tables of each output. Its delays
# carry no derate and its clock-to-output arcs are the longest paths only, so every arc is measured
# again below.
set stamp "$database (sha256 [string range [lindex [exec sha256sum $database] 0] 0 11])"
set raw $work/uasp_${mode}_${corner}_raw.lib
write_timing_model -library_name uasp_${mode}_${corner}_raw $raw

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# keeps the larger (max) or smaller (min) of a value and the one in the table
proc merge {name key value side} {
  upvar #0 $name table
  if {![dict exists $table {*}$key] || [tcl::mathfunc::$side $value [dict get $table {*}$key]] == $value} {
    dict set table {*}$key $value
  }
}

# clock, source edge, clock source pin and side (min or max) of a path
proc path_clock {path} {
  if {![regexp {^\S+ \S+ [v^](min|max) (\S+) ([v^]) .*clk_src (\S+)} [$path tag] -> side clock mark source]} {
    error "views: no clock in path tag '[$path tag]'"
  }
  return [list $clock [expr {$mark eq "^" ? "rise" : "fall"}] $source $side]
}

proc edge_time {clock edge} {
  return [[sta::find_clock $clock] time $edge]
}

# latest (max) or earliest (min) arrival of a clock edge at a pin, from the edge
proc clock_arrival {pin side edge} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![string match "*(clock prop)*" [$path tag]]} continue
      lassign [path_clock $path] clock mark
      if {$mark ne $edge} continue
      set time [expr {[$path arrival] - [edge_time $clock $mark]}]
      set found [expr {$found eq "" ? $time : [tcl::mathfunc::$side $found $time]}]
    }
    $paths finish
  }
  if {$found eq ""} {
    error "views: no $edge clock edge reaches [get_full_name $pin]"
  }
  return $found
}

# Input arcs, from the port's data edge to each register: setup d - L + s and hold L - d + h, with
# the capture latency L and the check s or h of that register. Bounds without clock latency keep
# d + s beside the arc, by capture clock.
set setup_hold {}
set input_bounds {}
proc measure_input {port} {
  set name [get_full_name $port]
  foreach data {rise fall} {
    foreach end [find_timing_paths -${data}_from $port -path_delay min_max -group_path_count 200000 -endpoint_path_count 1] {
      if {![dict exists $::drive_delays $name]} {
        error "views: no driving cell delay at $name"
      }
      set check [$end check_role]
      if {[regexp {^(setup|recovery|clock gating setup)$} $check]} {
        set role setup
      } elseif {[regexp {^(hold|removal|clock gating hold)$} $check]} {
        set role hold
      } else {
        error "views: $check check from $name at [get_full_name [$end pin]] is not modelled"
      }
      set path [$end path]
      set delay [expr {[$end data_arrival_time] - [[$path start_path] arrival] - [port_drive $name [$end min_max] $data]}]
      lassign [path_clock [$end target_clk_path]] clock edge source side
      set latency [expr {[$end target_clk_delay] - [port_drive $source $side $edge]}]
      set margin [$end margin]
      if {$role eq "setup"} {
        set arc [ps [expr {$delay - $latency + $margin}]]
      } else {
        set arc [ps [expr {$latency - $delay + $margin}]]
      }
      merge ::setup_hold [list $name $source $edge $role $data] $arc max
      if {[$end is_path_delay]} {
        merge ::input_bounds [list $name $clock bound] [ps [expr {$delay + $margin}]] max
        merge ::input_bounds [list $name $clock arc] $arc max
      }
    }
  }
}

# Output arcs, from the clock edge at the block's pin to the port, latest and earliest. A bound without
# clock latency times the path from the register, so the launch latency is added back for the arc.
set clock_output {}
set output_bounds {}
proc measure_output {port} {
  set name [get_full_name $port]
  set found {}
  foreach data {rise fall} {
    foreach end [find_timing_paths -${data}_to $port -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
      set path [$end path]
      lassign [path_clock $path] clock edge source
      set side [$end min_max]
      set arrival [expr {[$end data_arrival_time] - [edge_time $clock $edge]}]
      if {[$end is_path_delay]} {
        set pins [$path pins]
        set register [lindex $pins [expr {[lsearch -exact $pins [[$path start_path] pin]] + 1}]]
      } elseif {[$end is_output_delay]} {
        set register ""
      } else {
        error "views: path to $name from [get_full_name [[$path start_path] pin]] is not modelled"
      }
      lappend found [list $data $clock $edge $source $side $arrival $register]
    }
  }
  # the path ends are gone once the search is brought up to date for the launch latency
  if {[llength [lsearch -all -index 6 -not -exact $found ""]]} {
    sta::worst_slack_cmd max
  }
  foreach item $found {
    lassign $item data clock edge source side arrival register
    set drive [port_drive $source $side $edge]
    if {$register ne ""} {
      set arc [ps [expr {$arrival + [clock_arrival $register $side $edge] - $drive}]]
      merge ::output_bounds [list $name $clock bound] [ps $arrival] max
      merge ::output_bounds [list $name $clock arc] $arc max
    } else {
      set arc [ps [expr {$arrival - $drive}]]
    }
    merge ::clock_output [list $name $source $edge $side $data] $arc $side
  }
}

# latest and earliest arrival of each clock edge at the registers, by clock source pin less the
# driving cell's delay there, and by clock as it stands
proc insertion {} {
  set found {}
  foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    foreach side {max min} {
      foreach transition {rise fall} {
        set paths [$vertex path_iterator $transition $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![string match "*(clock prop)*" [$path tag]]} continue
          lassign [path_clock $path] clock edge source
          set time [expr {[$path arrival] - [edge_time $clock $edge]}]
          foreach {key value} [list [list pin $source $edge $side] [ps [expr {$time - [port_drive $source $side $edge]}]] \
                                    [list clock $clock $edge $side] [ps $time]] {
            dict set found {*}$key [expr {[dict exists $found {*}$key] ? [tcl::mathfunc::$side $value [dict get $found {*}$key]] : $value}]
          }
        }
        $paths finish
      }
    }
  }
  return $found
}

# The driving cell's delay is timed on the edge from a port to its loads, and is read at the nearest
# of them.
proc port_loads {port} {
  set port_pin [sta::get_port_pin $port]
  set loads {}
  set pins [$port_pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {$other ne $port_pin && [$other is_load]} {
      lappend loads $other
    }
  }
  $pins finish
  if {![llength $loads]} {
    error "views: port [get_full_name $port] drives nothing"
  }
  return $loads
}

# latest (max) or earliest (min) arrival of any path at a pin
proc worst_arrival {pin side transition} {
  set vertex [lindex [$pin vertices] 0]
  set found ""
  set paths [$vertex path_iterator $transition $side]
  while {[$paths has_next]} {
    set time [[$paths next] arrival]
    set found [expr {$found eq "" ? $time : [tcl::mathfunc::$side $found $time]}]
  }
  $paths finish
  return $found
}

proc data_drive {port side transition} {
  set start [worst_arrival [sta::get_port_pin $port] $side $transition]
  set arrivals {}
  foreach load [port_loads $port] {
    set arrival [worst_arrival $load $side $transition]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {$start eq "" || ![llength $arrivals]} {
    error "views: no $transition arrival at [get_full_name $port] and its loads"
  }
  return [expr {[tcl::mathfunc::min {*}$arrivals] - $start}]
}

# arrival at the nearest load of each input port, from the clock edge at a clock port and from the
# port's own arrival at a data port
proc load_arrivals {clock_ports} {
  # vertex arrivals are read as they stand, so the search is brought up to date first
  sta::worst_slack_cmd max
  set found {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {[catch {port_loads $port} loads]} continue
    foreach side {max min} {
      foreach edge {rise fall} {
        if {$name in $clock_ports} {
          dict set found $name $side $edge [tcl::mathfunc::min {*}[lmap load $loads {clock_arrival $load $side $edge}]]
        } elseif {![catch {data_drive $port $side $edge} delay]} {
          dict set found $name $side $edge $delay
        }
      }
    }
  }
  return $found
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# The arcs are measured with the driving cell back in place, for the slew that it gives at the
# block's pins, and its own delay at each port is taken out of them: the arrival at the port's
# nearest load with the driver, less the wire's delay without it. A port at zero slew put the first
# clock buffer up to 10 ps early. The SDC's numbers are the block as sign-off times it, driver and all.
set wires [load_arrivals $clock_ports]
foreach line $drive {
  eval $line
}
# a net keeps the reduced model from before the driver until its parasitics are read again
read_spef $spef
set driven [load_arrivals $clock_ports]
set drive_delays {}
dict for {name sides} $driven {
  dict for {side edges} $sides {
    dict for {edge time} $edges {
      dict set drive_delays $name $side $edge [expr {$time - [dict get $wires $name $side $edge]}]
    }
  }
}
proc port_drive {source side edge} {
  return [dict get $::drive_delays $source $side $edge]
}

# arcs of every port, then the registers' clock arrivals
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$name in $clock_ports || $direction in {power ground}} continue
  if {$direction eq "input"} {
    measure_input $port
  } elseif {$direction eq "output"} {
    measure_output $port
  } else {
    error "views: port $name is $direction"
  }
}
sta::worst_slack_cmd max
set tree [insertion]

# An input pin's capacitance is the whole load of its net, wire included, so that a top's driver is
# as late as the block's own driving cell.
set port_loads {}
foreach port [get_ports *] {
  if {[get_property $port direction] ne "input"} continue
  set net [get_nets -quiet [get_full_name $port]]
  if {$net eq ""} {
    error "views: no net of the name of port [get_full_name $port]"
  }
  dict set port_loads [get_full_name $port] [expr {([$net pin_capacitance [sta::cmd_scene] max] + [$net wire_capacitance [sta::cmd_scene] max]) * 1e15}]
}

# Liberty: the raw model's library, pins and load tables, with the measured arcs in place of its own.
# Output tables keep their shape: the measured delay at the SDC's load, and the slope of the raw
# table scaled by the derate of the port's driver.
proc lib_number {value} {
  return [format %.3f $value]
}

proc interpolate {index values load} {
  set last [expr {[llength $index] - 1}]
  set lower 0
  while {$lower < $last - 1 && [lindex $index $lower+1] < $load} {
    incr lower
  }
  lassign [lrange $index $lower $lower+1] x0 x1
  lassign [lrange $values $lower $lower+1] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

proc table {name template index values} {
  return [list "        $name\($template\) \{" \
    "          index_1(\"[join $index {, }]\");" \
    "          values(\"[join [lmap value $values {lib_number $value}] {,}]\");" \
    "        \}"]
}

proc input_timing {name} {
  set lines {}
  if {![dict exists $::setup_hold $name]} {
    return $lines
  }
  dict for {source edges} [dict get $::setup_hold $name] {
    dict for {edge roles} $edges {
      dict for {role data} $roles {
        lappend lines "      timing() \{" "        related_pin : \"$source\";" "        timing_type : ${role}_[expr {$edge eq "rise" ? "rising" : "falling"}];"
        dict for {transition value} $data {
          lappend lines "        ${transition}_constraint(scalar) \{" "          values(\"[lib_number $value]\");" "        \}"
        }
        lappend lines "      \}"
      }
    }
  }
  return $lines
}

proc output_timing {name side shape} {
  set lines {}
  if {![dict exists $::clock_output $name]} {
    return $lines
  }
  if {![dict size $shape]} {
    error "views: the raw model has no load table for $name"
  }
  set derate [dict get {max 1.05 min 0.95} $side]
  dict for {source edges} [dict get $::clock_output $name] {
    dict for {edge sides} $edges {
      if {![dict exists $sides $side]} continue
      lappend lines "      timing() \{" "        related_pin : \"$source\";" "        timing_type : [expr {$edge eq "rise" ? "rising" : "falling"}]_edge;"
      dict for {transition value} [dict get $sides $side] {
        lassign [dict get $shape cell_$transition] template index values
        set anchor [interpolate $index $values $::output_load]
        lappend lines {*}[table cell_$transition $template $index [lmap raw $values {expr {$value + $derate * ($raw - $anchor)}}]]
        lappend lines {*}[table ${transition}_transition {*}[dict get $shape ${transition}_transition]]
      }
      lappend lines "      \}"
    }
  }
  return $lines
}

proc clock_timing {source} {
  set lines {}
  foreach {side type} {min min_clock_tree_path max max_clock_tree_path} {
    if {![dict exists $::tree pin $source rise $side]} continue
    lappend lines "      timing() \{" "        timing_sense : positive_unate;" "        timing_type : $type;"
    foreach edge {rise fall} {
      if {[dict exists $::tree pin $source $edge $side]} {
        lappend lines "        cell_$edge\(scalar\) \{" "          values(\"[lib_number [dict get $::tree pin $source $edge $side]]\");" "        \}"
      }
    }
    lappend lines "      \}"
  }
  return $lines
}

proc write_liberty {raw path library side header} {
  set channel [open $raw]
  set lines [split [read $channel] \n]
  close $channel
  set out [list "/* $header */"]
  set pin ""
  set timing 0
  foreach line $lines {
    if {[regexp {^library \(\S+\) \{$} $line]} {
      lappend out "library ($library) \{"
      continue
    }
    if {[regexp {^\s+comment\s+:} $line]} {
      lappend out "  comment                        : \"$header\";"
      continue
    }
    if {[regexp {^    pin\("(.+)"\) \{$} $line -> pin]} {
      set direction ""
      set clock 0
      set shape {}
      set table ""
      lappend out $line
      continue
    }
    if {$pin eq ""} {
      lappend out $line
      continue
    }
    if {$timing} {
      if {$line eq "      \}"} {
        set timing 0
      } elseif {[regexp {^        (\w+)\((\w+)\) \{$} $line -> table template]} {
        set index {}
      } elseif {[regexp {^          index_1\("(.*)"\);$} $line -> numbers]} {
        set index [lmap number [split $numbers ,] {string trim $number}]
      } elseif {[regexp {^          values\("(.*)"\);$} $line -> numbers] && $table ne "" && ![dict exists $shape $table]} {
        dict set shape $table [list $template $index [lmap number [split $numbers ,] {string trim $number}]]
      }
      continue
    }
    if {$line eq "      timing() \{"} {
      set timing 1
      continue
    }
    regexp {^      direction : (\w+);$} $line -> direction
    # An output's load tables count from the load outside the block, so its pin adds none.
    if {[regexp {^      capacitance : } $line]} {
      if {[dict exists $::port_loads $pin]} {
        set line "      capacitance : [format %.4f [dict get $::port_loads $pin]];"
      } elseif {$direction eq "output"} {
        set line "      capacitance : 0.0000;"
      }
    }
    if {$line eq "      clock : true;"} {
      set clock 1
    }
    if {$line eq "    \}"} {
      if {$clock} {
        lappend out {*}[clock_timing $pin]
      } elseif {$direction eq "input"} {
        lappend out {*}[input_timing $pin]
      } elseif {$direction eq "output"} {
        lappend out {*}[output_timing $pin $side $shape]
      }
      set pin ""
    }
    lappend out $line
  }
  set channel [open $path w]
  puts -nonewline $channel [join $out \n]
  close $channel
}

foreach {side name} {max late min early} {
  set library uasp_${mode}_${corner}_$name
  set header "generated by flow/views.tcl from $stamp with $spef, run $run: $mode mode, $corner corner, $name arcs with the block's derates"
  write_liberty $raw $views/$library.lib $library $side $header
  puts "views: wrote $views/$library.lib"
}

set written $work/block_${mode}_$corner.sdc
write_sdc $written

# Reads write_sdc's output with every command recorded and every object kept by kind and name.
set objects {}
proc object {kind args} {
  set handle obj[dict size $::objects]
  dict set ::objects $handle [lmap name [lindex $args end] {list $kind $name}]
  return $handle
}
proc record {command args} {
  lappend ::recorded [list $command $args]
  return ""
}
proc resolve {value} {
  set found {}
  foreach word $value {
    if {![dict exists $::objects $word]} {
      return ""
    }
    lappend found {*}[dict get $::objects $word]
  }
  return $found
}
set recorded {}
set parser [interp create -safe]
foreach {command kind} {get_ports port get_clocks clock get_pins pin get_cells cell get_lib_cells lib_cell get_nets net} {
  $parser alias $command object $kind
}
foreach command {current_design create_clock set_clock_uncertainty set_propagated_clock set_timing_derate
                 set_input_delay set_output_delay set_max_delay set_false_path set_case_analysis
                 set_load set_driving_cell set_clock_groups} {
  $parser alias $command record $command
}
set channel [open $written]
$parser eval [read $channel]
close $channel
interp delete $parser

# Top constraints, the same at both corners, with the numbers that differ by corner named from the
# arrays uasp_insertion and uasp_arc_latency.
proc names {objects kind} {
  set found {}
  foreach object $objects {
    if {[lindex $object 0] ne $kind} {
      return ""
    }
    lappend found [lindex $object 1]
  }
  return $found
}

proc get {kind names} {
  return "\[get_$kind \{[join [lsort -dictionary -unique $names] { }]\}\]"
}

# an array element in the written SDC, with a bus index kept from substitution
proc element {name key} {
  return "\$$name\([string map {\[ \\\[ \] \\\]} $key]\)"
}

set constraints {}
set grouped {}
set references {}
set bounds {}
foreach item $recorded {
  lassign $item command arguments
  set options {}
  set targets {}
  set value ""
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    if {[string match -* $word]} {
      if {$word in {-from -to -through -clock -reference_pin -lib_cell -pin -name -period -waveform
                    -input_transition_rise -input_transition_fall -group}
          || ($command eq "set_clock_uncertainty" && $word in {-setup -hold})} {
        incr i
        set next [lindex $arguments $i]
        set resolved [resolve $next]
        dict set options $word [expr {$resolved ne "" ? $resolved : $next}]
      } else {
        dict set options $word 1
      }
    } elseif {[resolve $word] ne ""} {
      lappend targets {*}[resolve $word]
    } else {
      lappend value $word
    }
  }
  switch -- $command {
    current_design {}
    create_clock {
      lappend constraints [list clocks "create_clock -name [dict get $options -name] -period [dict get $options -period][expr {[dict exists $options -waveform] ? " -waveform {[dict get $options -waveform]}" : ""}] [get ports [names $targets port]]"]
    }
    set_clock_uncertainty {
      foreach check {-setup -hold} {
        if {[dict exists $options $check]} {
          lappend constraints [list clocks "set_clock_uncertainty $check [dict get $options $check] [get clocks $value]"]
        }
      }
    }
    set_propagated_clock {
      dict lappend grouped [list clocks "set_propagated_clock" clocks] {*}[names $targets clock]
    }
    set_timing_derate {
      # lib cell derates are the macros', which the view's arcs carry
      if {![llength $targets]} {
        lappend constraints [list derates "set_timing_derate [join [dict keys $options]] [lindex $value 0]"]
      }
    }
    set_driving_cell {
      set drive "set_driving_cell -lib_cell [dict get $options -lib_cell] -pin [dict get $options -pin]"
      dict lappend grouped [list drive $drive ports] {*}[names $targets port]
    }
    set_load {
      dict lappend grouped [list drive "set_load [join [dict keys $options]] [lindex $value 0]" ports] {*}[names $targets port]
    }
    set_case_analysis {
      dict lappend grouped [list modes "set_case_analysis [lindex $value 0]" ports] {*}[names $targets port]
    }
    set_input_delay -
    set_output_delay {
      set clock [names [dict get $options -clock] clock]
      set side [expr {[dict exists $options -max] ? "max" : "min"}]
      set delay [format %.1f [lindex $value 0]]
      if {[dict exists $options -reference_pin]} {
        set reference [names [dict get $options -reference_pin] pin]
        if {[dict exists $references $clock] && [dict get $references $clock] ne $reference} {
          error "views: $clock has more than one reference pin"
        }
        dict set references $clock $reference
        # an output's budget counts back from the reference, an input's forward
        set sign [expr {$command eq "set_input_delay" ? "+" : "-"}]
        set delay "\[expr \{$delay $sign \$uasp_insertion($clock,mean_[dict get {max late min early} $side])\}\]"
      }
      set flags [lmap flag {-max -min -add_delay -clock_fall} {expr {[dict exists $options $flag] ? $flag : [continue]}}]
      dict lappend grouped [list ports "$command $delay -clock $clock [join $flags]" ports] {*}[names $targets port]
    }
    set_max_delay {
      set from [expr {[dict exists $options -from] ? [dict get $options -from] : ""}]
      set to [expr {[dict exists $options -to] ? [dict get $options -to] : ""}]
      if {[dict exists $options -through] || ![dict exists $options -ignore_clock_latency]} {
        error "views: set_max_delay [join $arguments] is not translated"
      }
      if {[names $from clock] ne "" && [names $to clock] ne ""} continue
      if {[names $from port] ne "" && $to eq ""} {
        foreach port [names $from port] {
          if {![dict exists $input_bounds $port]} continue
          foreach clock [lsort [dict keys [dict get $input_bounds $port]]] {
            set numbers [dict get $input_bounds $port $clock]
            dict set bounds "$port,$clock" [expr {[dict get $numbers bound] - [dict get $numbers arc]}]
            lappend constraints [list bounds "set_max_delay \[expr \{[format %.1f [lindex $value 0]] - [element uasp_arc_latency $port,$clock]\}\] -ignore_clock_latency -from [get ports $port] -to [get clocks $clock]"]
          }
        }
      } elseif {[names $to port] ne "" && $from eq ""} {
        foreach port [names $to port] {
          if {![dict exists $output_bounds $port]} continue
          foreach clock [lsort [dict keys [dict get $output_bounds $port]]] {
            set numbers [dict get $output_bounds $port $clock]
            dict set bounds "$port,$clock" [expr {[dict get $numbers arc] - [dict get $numbers bound]}]
            lappend constraints [list bounds "set_max_delay \[expr \{[format %.1f [lindex $value 0]] + [element uasp_arc_latency $port,$clock]\}\] -ignore_clock_latency -from [get clocks $clock] -to [get ports $port]"]
          }
        }
      } else {
        error "views: set_max_delay [join $arguments] is not translated"
      }
    }
    set_false_path {
      set from [expr {[dict exists $options -from] ? [dict get $options -from] : ""}]
      set to [expr {[dict exists $options -to] ? [dict get $options -to] : ""}]
      if {[dict exists $options -through]} {
        error "views: set_false_path [join $arguments] is not translated"
      }
      if {[names $from clock] ne "" && [names $to clock] ne ""} continue
      # between the block's own registers, inside the view
      if {[names $from cell] ne "" || [names $from pin] ne "" || [names $to pin] ne ""} continue
      set hold [expr {[dict exists $options -hold] ? " -hold" : [dict exists $options -setup] ? " -setup" : ""}]
      if {[names $from port] ne "" && $to eq ""} {
        dict lappend grouped [list bounds "set_false_path$hold -from" ports] {*}[names $from port]
      } elseif {[names $to port] ne "" && $from eq ""} {
        dict lappend grouped [list bounds "set_false_path$hold -to" ports] {*}[names $to port]
      } else {
        error "views: set_false_path [join $arguments] is not translated"
      }
    }
    default {
      error "views: $command in $written is not translated"
    }
  }
}
dict for {key members} $grouped {
  lassign $key group command kind
  lappend constraints [list $group "$command [get $kind $members]"]
}

# insertion delay by clock: latest and earliest register, and late and early at the budgets' reference
set numbers {}
dict for {clock edges} [dict get $tree clock] {
  dict set numbers $clock latest [dict get $edges rise max]
  dict set numbers $clock earliest [dict get $edges rise min]
}
# The register nearest the mean is found again with the driver in place, as sign-off finds it.
foreach clock [dict keys $references] {
  set pin [lindex [at_mean_arrival $clock] end]
  dict set numbers $clock mean_late [ps [clock_arrival $pin max rise]]
  dict set numbers $clock mean_early [ps [clock_arrival $pin min rise]]
}
set clocks [lsort [dict keys [dict get $tree clock]]]

set channel [open $work/sdc_${mode}_$corner.tcl w]
puts $channel [list stamp $stamp constraints $constraints clocks $clocks insertion $numbers arc_latency $bounds]
close $channel

# The top's SDC takes every corner, so the fast session, which runs last, writes it from the records of all three.
proc read_record {path} {
  if {![file exists $path]} {
    error "views: no record $path (the slow and typical corners run first)"
  }
  set channel [open $path]
  set record [read $channel]
  close $channel
  return $record
}

proc array_lines {name values} {
  set lines [list "    array set $name \{"]
  foreach key [lsort -dictionary [dict keys $values]] {
    lappend lines "      $key [format %.2f [dict get $values $key]]"
  }
  lappend lines "    \}"
  return $lines
}

if {$corner eq "fast"} {
  set slow [read_record $work/sdc_${mode}_slow.tcl]
  set typ [read_record $work/sdc_${mode}_typ.tcl]
  set fast [read_record $work/sdc_${mode}_fast.tcl]
  foreach key {stamp constraints clocks} {
    if {[dict get $slow $key] ne [dict get $fast $key] || [dict get $typ $key] ne [dict get $fast $key]} {
      error "views: the corners' records differ in $key"
    }
  }
  set out [list "# generated by flow/views.tcl from $stamp with $parasitics/SS.spef, TT.spef and FF.spef, run $run" \
    "# $mode mode of a top with one instance of uasp whose ports keep the block's names, for the views uasp_${mode}_<corner>_late.lib and _early.lib" \
    "" \
    "if {!\[info exists uasp_corner\] || \$uasp_corner ni {slow typ fast}} \{" \
    "  error \"uasp_$mode.sdc: set uasp_corner to slow, typ or fast before reading\"" \
    "\}" \
    "" \
    "# Insertion delay in ps, per clock: the latest and earliest register, and late and early at the register" \
    "# nearest the mean, which the budgets count from. Bounds that the block sets without clock latency are" \
    "# moved by the latency that the view's arcs include (uasp_arc_latency, by port and clock)." \
    "switch -- \$uasp_corner \{"]
  foreach name {slow typ fast} record [list $slow $typ $fast] {
    set insertion {}
    dict for {clock values} [dict get $record insertion] {
      dict for {key value} $values {
        dict set insertion $clock,$key $value
      }
    }
    lappend out "  $name \{" {*}[array_lines uasp_insertion $insertion]
    if {[dict size [dict get $record arc_latency]]} {
      lappend out {*}[array_lines uasp_arc_latency [dict get $record arc_latency]]
    }
    lappend out "  \}"
  }
  lappend out "\}"

  set labels {
    clocks clocks
    groups "the clocks are asynchronous, and the crossings are inside the view"
    derates "derates, with the block at 1.0 because its arcs carry its own"
    drive "port drive and load"
    modes "case analysis"
    ports "port budgets"
    bounds "bounds without clock latency, and no hold check"
  }
  set sections {}
  foreach item [dict get $fast constraints] {
    dict lappend sections [lindex $item 0] [lindex $item 1]
  }
  if {[llength [dict get $fast clocks]] > 1} {
    dict set sections groups [list "set_clock_groups -asynchronous [join [lmap clock [dict get $fast clocks] {string cat "-group $clock"}]]"]
  }
  foreach side {-early -late} {
    foreach type {-cell_delay -cell_check} {
      dict lappend sections derates "set_timing_derate $type $side 1.0 \[get_cells -hierarchical -filter \"ref_name == uasp\"\]"
    }
  }
  dict for {section label} $labels {
    if {![dict exists $sections $section]} continue
    lappend out "" "# $label" {*}[dict get $sections $section]
  }
  set channel [open $views/uasp_$mode.sdc w]
  puts $channel [join $out \n]
  close $channel
  puts "views: wrote $views/uasp_$mode.sdc"
}

file copy -force $spef $views/uasp_$corner.spef
if {$corner eq "slow" && $mode eq "func"} {
  source flow/abstract.tcl
  write_verilog $views/uasp.v
  file copy -force $build_dir/final/uasp.gds $views/uasp.gds
}
