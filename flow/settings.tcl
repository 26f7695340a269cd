set build_dir build/uasp
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set func_sdc constraints/func.sdc

set macro_masters {fakeram_256x64 fakeram7_128x64 fakeregfile_64x64}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# floorplan
set target_utilization 0.53
set aspect_ratio 1.5
set core_margin 1.08
set pll_keepout 30.0
set macro_halo 2.0
set tap_distance 25

# supply pins: M7 straps over every macro
set supply_strap_width 0.288
set supply_strap_spacing 0.096
set supply_strap_pitch 8.1
set supply_strap_offset 1.0

# clock tree: SLVT buffers, clusters about one channel wide. In LVT the core tree's median register
# came 337 ps after the port at the slow corner (run route-8).
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_buffers {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_gate_cell ICGx4_ASAP7_75t_SL
set clock_port_buffer BUFx24_ASAP7_75t_SL
set leaf_driver_capacity 12
set leaf_driver_rounds 8
set driver_reach_um 60
set clock_repeater BUFx16f_ASAP7_75t_SL
set clock_cluster_size 24
set clock_cluster_diameter 40

# skew schedule
set delay_cell BUFx2_ASAP7_75t_L
set delay_step_ps 15
set tap_delay_steps 8
set macro_branch_buffer BUFx24_ASAP7_75t_SL
set macro_group_buffer BUFx16f_ASAP7_75t_SL
set macro_group_size 4
set tap_buffer BUFx8_ASAP7_75t_SL
set schedule_tolerance_ps 15

# Clock leaves that reach further than this from their driver get a buffer beside their far sinks.
set leaf_reach_um 30
set leaf_split_buffer BUFx8_ASAP7_75t_SL
# The interface tree roots are delayed to the core's mean arrival less a lead, for shift-mode
# port hold under the one test clock (flow/root_delay.tcl).
set root_delay_ports {clk_usb clk_emu_tx clk_apb}
set root_delay_buffer BUFx2_ASAP7_75t_R
set root_delay_limit 16
set root_delay_lead_ps -40
set offset_limit_ps 100
set hold_margin 10

# repair after the tree: routed setup came out 66 ps under the global-route estimate and
# 159 pins over the slew limit in run route-2, so repair keeps margins
set setup_margin 40
set slew_margin 20
set cap_margin 20

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer_horizontal M4
set pin_layer_vertical M5

# The slow corner sets up and the fast one holds. The macros have one typical view, used at both.
# A shift-mode session reads the clock gates' Liberty edit (flow/gate_liberty.tcl).
source flow/gate_liberty.tcl
proc read_views {{shift 0}} {
  global lib_dir macro_masters platform_dir build_dir
  source $platform_dir/liberty_suppressions.tcl
  suppress_message STA 1111
  define_corners slow fast
  foreach corner {slow fast} process {SS FF} {
    foreach vt {LVT RVT SLVT} {
      foreach {group version} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
        set library $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_$version
        if {$shift && $group eq "SEQ"} {
          set library [gate_liberty $library $build_dir/shift_liberty/$corner]
        }
        read_liberty -corner $corner $library
      }
    }
    foreach macro $macro_masters {
      read_liberty -corner $corner $lib_dir/$macro.lib
    }
  }
}

proc load_stage {odb} {
  global platform_dir func_sdc dont_use_cells
  read_views
  read_db $odb
  read_sdc $func_sdc
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use_cells
}

# Each stage's database gets a fingerprint beside it, to compare builds stage by stage.
source scripts/fingerprint.tcl
proc save_stage {odb} {
  write_db $odb
  puts "wrote $odb"
  fingerprint [file rootname [file tail $odb]] $odb.fingerprint
}
