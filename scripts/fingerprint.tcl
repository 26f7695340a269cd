# Stage fingerprint: cell count and area, and checksums of the instance placements, the signal
# wires and the supply wires, taken from a DEF of the database with its header left out, and the
# worst setup and hold slack where the session has timing loaded. `fingerprint NAME FILE` prints one
# FINGERPRINT line and writes it to FILE. Run alone, FINGERPRINT_ODB names a database to read and
# FINGERPRINT_OUT the file; that session has no timing, so its slack fields read "untimed".
proc fingerprint {name out} {
  set block [ord::get_db_block]
  set cells 0
  set area 0.0
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
      continue
    }
    incr cells
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  }
  set def [file rootname $out].def
  write_def $def
  # DEF sections: COMPONENTS (placement), SPECIALNETS (supply wires), NETS (signal wires)
  set sums {}
  foreach section {COMPONENTS SPECIALNETS NETS} {
    set sum [lindex [exec awk "/^$section /{on=1} on{print} /^END $section/{on=0}" $def | sha256sum] 0]
    lappend sums [string range $sum 0 15]
  }
  file delete $def
  set wns untimed
  set hold untimed
  if {![catch {sta::worst_slack_cmd max} setup] && ![catch {sta::worst_slack_cmd min} min]} {
    set wns [sta::format_time $setup 1]
    set hold [sta::format_time $min 1]
  }
  set line [format "FINGERPRINT %s cells %d area %.1f placement %s supply %s wires %s setup %s hold %s" \
    $name $cells $area {*}$sums $wns $hold]
  puts $line

  # the host, since floating-point results can follow the processor's instruction set
  set model unknown
  set features {}
  if {![catch {open /proc/cpuinfo} cpuinfo]} {
    set text [read $cpuinfo]
    close $cpuinfo
    regexp -line {^model name\s*:\s*(.*)$} $text -> model
    foreach flag {sse4_2 avx avx2 fma avx512f} {
      if {[regexp -line "^flags\\s*:.* ${flag}( |\$)" $text]} {
        lappend features $flag
      }
    }
  }
  set host [format "HOST %s, %d threads, %s" [string trim $model] [ord::thread_count] [join $features " "]]
  set f [open $out w]
  puts $f $line
  puts $f $host
  close $f
}

if {[info exists ::env(FINGERPRINT_ODB)]} {
  read_db $::env(FINGERPRINT_ODB)
  fingerprint [file rootname [file tail $::env(FINGERPRINT_ODB)]] $::env(FINGERPRINT_OUT)
}
