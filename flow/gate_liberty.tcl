# OpenSTA takes a clock gate's unconditioned rising arc from CLK to GCLK as the default of its falling
# arc under the condition (ENA) + (!ENA * SE), and drops it wherever that condition is held true. Shift
# mode holds SE through scan_enable, so every register behind a gate would lose its clock. Sign-off reads
# the SEQ libraries with that condition blanked, and the flow's shift-mode sessions read the same edit.
proc gate_liberty {source folder} {
  set channel [open $source]
  set lines [split [read $channel] \n]
  close $channel
  set cell ""
  set pin ""
  set group ""
  set gates {}
  set blanked {}
  set out {}
  foreach line $lines {
    if {[regexp {^  cell \((\S+)\) \{$} $line -> cell]} {
      set pin ""
      if {[string match ICG* $cell]} {
        lappend gates $cell
      }
    } elseif {[regexp {^    pin \((\S+)\) \{$} $line -> pin]} {
      set group ""
    } elseif {[regexp {^      (\w+) \(\) \{$} $line -> group]} {
    } elseif {[string match ICG* $cell] && $pin eq "GCLK" && $group eq "timing"
              && [regexp {^(\s+)when : "\(ENA\) \+ \(!ENA \* SE\)";$} $line -> indent]} {
      set line $indent
      dict incr blanked $cell
    }
    lappend out $line
  }
  if {![llength $gates]} {
    error "clock gate Liberty: no clock gate in $source"
  }
  foreach gate $gates {
    if {![dict exists $blanked $gate] || [dict get $blanked $gate] != 1} {
      error "clock gate Liberty: $gate in $source has no single conditioned falling arc from CLK to GCLK"
    }
  }
  file mkdir $folder
  set target $folder/[file tail $source]
  set channel [open $target w]
  puts -nonewline $channel [join $out \n]
  close $channel
  return $target
}
