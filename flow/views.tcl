# Hand-off views of the routed block for one corner a session, since with both corners loaded the
# fast view takes the slow corner's delays. CORNER is slow or fast.
source flow/settings.tcl
set corner $::env(CORNER)
set process [dict get {slow SS fast FF} $corner]
file mkdir $build_dir/views

source $platform_dir/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach {group version} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_$version
  }
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}
read_db $build_dir/final/uasp.odb

# The timing model is written from a copy of the constraints without the port driving cell, which
# would otherwise be counted into every arc.
set ::clock_tree_built 1
set source [open $func_sdc]
set copy [open $build_dir/views/model_$corner.sdc w]
foreach line [split [read $source] \n] {
  if {![string match "set_driving_cell*" $line]} {
    puts $copy $line
  }
}
close $source
close $copy
read_sdc $build_dir/views/model_$corner.sdc
# Parasitics are sign-off's extraction of the routed block. The flow's own extraction put the
# core tree's latest sink at 245.5 ps where sign-off's gives 407 ps (run route-3), and a top
# balanced to the former would miss hold at this block's ports.
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "build/signoff/uasp/parasitics"}]
if {![file exists $parasitics/$process.spef]} {
  error "views: no parasitics $parasitics/$process.spef (run signoff first)"
}
read_spef $parasitics/$process.spef
file copy -force $parasitics/$process.spef $build_dir/views/uasp_$corner.spef
write_timing_model -library_name uasp_$corner $build_dir/views/uasp_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef $build_dir/views/uasp.lef
  write_verilog $build_dir/views/uasp.v
  file copy -force $func_sdc $build_dir/views/uasp_func.sdc
  file copy -force constraints/shift.sdc $build_dir/views/uasp_shift.sdc
  file copy -force $build_dir/final/uasp.gds $build_dir/views/uasp.gds
}
