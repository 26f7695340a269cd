source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk_core -period 1111 [get_ports clk_core]
create_clock -name clk_usb -period 3200 [get_ports clk_usb]
create_clock -name clk_emu_rx -period 10000 [get_ports clk_emu_rx]
create_clock -name clk_emu_tx -period 10000 [get_ports clk_emu_tx]
create_clock -name clk_apb -period 10000 [get_ports clk_apb]

set_clock_uncertainty -setup 33.3 [get_clocks clk_core]
set_clock_uncertainty -setup 96 [get_clocks clk_usb]
set_clock_uncertainty -setup 300 [get_clocks {clk_emu_rx clk_emu_tx clk_apb}]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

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

# usb pipes and prime channel
set usb_inputs [get_ports -filter "direction == input" usb_*]
set usb_outputs [get_ports -filter "direction == output" usb_*]
set usb_clock [at_mean_arrival clk_usb]
set_input_delay {*}$usb_clock -max 1440 $usb_inputs
set_input_delay {*}$usb_clock -min 0 $usb_inputs
set_output_delay {*}$usb_clock -max 1600 $usb_outputs
set_output_delay {*}$usb_clock -min 0 $usb_outputs

# emulator link, timed against its clocks at the pins
set_input_delay -clock clk_emu_rx -max 3500 [get_ports emu_rx_*]
set_input_delay -clock clk_emu_rx -min 0 [get_ports emu_rx_*]
set_output_delay -clock clk_emu_tx -max 4000 [get_ports emu_tx_*]
set_output_delay -clock clk_emu_tx -min 0 [get_ports emu_tx_*]

# apb
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set apb_clock [at_mean_arrival clk_apb]
set_input_delay {*}$apb_clock -max 5000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 5000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# Resets are asynchronous at the port and enter a two-stage synchronizer in their own domain.
# The input delay only names that domain, the bound of one of its periods keeps the first stage's wire short, and there is no hold check.
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_input_delay -clock clk_usb 0 [get_ports rst_usb_n]
set_max_delay 3200 -ignore_clock_latency -from [get_ports rst_usb_n]
set_false_path -hold -from [get_ports rst_usb_n]
set_input_delay -clock clk_emu_rx 0 [get_ports rst_emu_rx_n]
set_input_delay -clock clk_emu_tx 0 [get_ports rst_emu_tx_n]
set_input_delay -clock clk_apb 0 [get_ports rst_apb_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_emu_rx_n rst_emu_tx_n rst_apb_n}]
set_false_path -hold -from [get_ports {rst_emu_rx_n rst_emu_tx_n rst_apb_n}]

# Scan ports are static in this mode and change only at the 10 ns test clock. Their delays name every domain,
# since the enable reaches all of them and each chain stays in one. They are bounded by one test clock period and have no hold check.
set scan_inputs [get_ports {scan_enable scan_in[*]}]
set scan_outputs [get_ports scan_out[*]]
set_input_delay -clock clk_core 0 $scan_inputs
set_output_delay -clock clk_core 0 $scan_outputs
foreach clock {clk_usb clk_emu_rx clk_emu_tx clk_apb} {
  set_input_delay -clock $clock -add_delay 0 $scan_inputs
  set_output_delay -clock $clock -add_delay 0 $scan_outputs
}
set_max_delay 10000 -ignore_clock_latency -from $scan_inputs
set_false_path -hold -from $scan_inputs
set_max_delay 10000 -ignore_clock_latency -to $scan_outputs
set_false_path -hold -to $scan_outputs

# Crossings between the five asynchronous clocks are bounded without clock latency by one period of the
# faster clock of each pair (Gray pointers then change at most once in a sample of either side), and have no hold check.
# clk_core with any other clock: 1111 ps
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks {clk_usb clk_emu_rx clk_emu_tx clk_apb}]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks {clk_usb clk_emu_rx clk_emu_tx clk_apb}] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks {clk_usb clk_emu_rx clk_emu_tx clk_apb}]
set_false_path -hold -from [get_clocks {clk_usb clk_emu_rx clk_emu_tx clk_apb}] -to [get_clocks clk_core]
# clk_usb with the emulator and apb clocks: 3200 ps
set_max_delay 3200 -ignore_clock_latency -from [get_clocks clk_usb] -to [get_clocks {clk_emu_rx clk_emu_tx clk_apb}]
set_max_delay 3200 -ignore_clock_latency -from [get_clocks {clk_emu_rx clk_emu_tx clk_apb}] -to [get_clocks clk_usb]
set_false_path -hold -from [get_clocks clk_usb] -to [get_clocks {clk_emu_rx clk_emu_tx clk_apb}]
set_false_path -hold -from [get_clocks {clk_emu_rx clk_emu_tx clk_apb}] -to [get_clocks clk_usb]
# the two emulator clocks and clk_apb among themselves: 10000 ps
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_emu_rx] -to [get_clocks {clk_emu_tx clk_apb}]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_emu_tx] -to [get_clocks {clk_emu_rx clk_apb}]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks {clk_emu_rx clk_emu_tx}]
set_false_path -hold -from [get_clocks clk_emu_rx] -to [get_clocks {clk_emu_tx clk_apb}]
set_false_path -hold -from [get_clocks clk_emu_tx] -to [get_clocks {clk_emu_rx clk_apb}]
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks {clk_emu_rx clk_emu_tx}]
