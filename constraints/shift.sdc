source /opt/signoff/sdc.tcl

# test clock, driven into every clock port by the chip's clock controller
create_clock -name clk_scan -period 10000 [get_ports {clk_core clk_usb clk_emu_rx clk_emu_tx clk_apb}]
set_clock_uncertainty -setup 300 [get_clocks clk_scan]
set_clock_uncertainty -hold 8 [get_clocks clk_scan]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Every flop takes its scan input while shifting.
set_case_analysis 1 [get_ports scan_enable]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# the macros have only a typical view, so their own delays carry 10%
set macro_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# scan chains
set scan_clock [at_mean_arrival clk_scan]
set_input_delay {*}$scan_clock -max 4000 [get_ports scan_in[*]]
set_input_delay {*}$scan_clock -min 0 [get_ports scan_in[*]]
set_output_delay {*}$scan_clock -max 4000 [get_ports scan_out[*]]
set_output_delay {*}$scan_clock -min 0 [get_ports scan_out[*]]

# functional ports, held by the neighbouring logic on the same test clock
set data_inputs [get_ports -filter "direction == input" {usb_* emu_rx_* apb_*}]
set data_outputs [get_ports -filter "direction == output" {usb_* emu_tx_* apb_*}]
set_input_delay {*}$scan_clock -max 5000 $data_inputs
set_input_delay {*}$scan_clock -min 0 $data_inputs
set_output_delay {*}$scan_clock -max 5000 $data_outputs
set_output_delay {*}$scan_clock -min 0 $data_outputs

# Resets are asynchronous at the port and enter a two-stage synchronizer.
# They are bounded by one test clock period and have no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_core_n rst_usb_n rst_emu_rx_n rst_emu_tx_n rst_apb_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_usb_n rst_emu_rx_n rst_emu_tx_n rst_apb_n}]

# Crossings while shifting. A path from one clock port's tree into the D pin of a scan flop on
# another port's tree is a crossing of the functional mode, bounded there in func.sdc. While
# shifting, the case analysis on scan_enable above holds every scan flop's SE pin at 1, and the
# flop's next state is then its SI input (the SDFH cell's function, IQN = !((SE & SI) | (!SE & D)),
# so no value on D is ever stored. No chain passes from one port's tree to another's
# (flow/scan_swap.tcl stitches each chain within one domain; scripts/scan_shift.sh flushes them).
# The kit's Liberty keeps one hold check on D that is not conditioned on SE, which would time these
# D pins as if they captured; those checks are removed here. The SI paths, the lockup latches and
# every port keep theirs. The registers of each domain are found by walking its tree from the port
# through buffers, inverters and clock gates.
proc shift_tree_flops {port} {
  set flops {}
  set frontier [get_nets $port]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set ref [get_property $cell ref_name]
        if {[string match "SDFH*" $ref]} {
          lappend flops $cell
        } elseif {[regexp {^(BUF|INV|ICG|CKINV|HB)} $ref]} {
          foreach out [get_pins -of_objects $cell -filter "direction == output"] {
            set net [get_nets -quiet -of_objects $out]
            # the tree's dummy loads leave their outputs open
            if {$net ne "" && $net ne "NULL"} {
              lappend next $net
            }
          }
        }
      }
    }
    set frontier $next
  }
  return $flops
}
set shift_ports {clk_core clk_usb clk_emu_rx clk_emu_tx clk_apb}
foreach port $shift_ports {
  set shift_flops($port) [shift_tree_flops $port]
}
foreach port $shift_ports {
  set others {}
  foreach other $shift_ports {
    if {$other ne $port} {
      lappend others {*}$shift_flops($other)
    }
  }
  # a crossing into this port's tree, at D pins only, which shifting does not sample
  set_false_path -hold -from $others -to [get_pins -of_objects $shift_flops($port) -filter "lib_pin_name == D"]
}
