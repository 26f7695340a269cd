kind = "block"
kit = "asap7"

# ceiling: twice the planned 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# estimated macro power for the drop analysis
[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_128x64 = 1.5
macro_mw.fakeregfile_64x64 = 1.2

# functional clocks, setup uncertainty 3% of period, hold 8 ps
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.0333]

[[timing.clock]]
name = "clk_usb"
modes = ["func"]
period_ns = 3.2
uncertainty_ns = [0.008, 0.096]

[[timing.clock]]
name = "clk_emu_rx"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = "clk_emu_tx"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = "clk_apb"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# scan shift on one test clock
[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# port budgets
[[timing.port]]
name = "usb_*"
modes = ["func"]
input_ns = [0.0, 1.44]
output_ns = [0.0, 1.6]

[[timing.port]]
name = "emu_rx_*"
modes = ["func"]
input_ns = [0.0, 3.5]
against = "pin"

[[timing.port]]
name = "emu_tx_*"
modes = ["func"]
output_ns = [0.0, 4.0]
against = "pin"

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# staging port throughput in the sustained workload
[[goal]]
figure = "bench_packet_cycles"
max = 64

# the outline fixed at RTL freeze: 169.56 x 254.34 um, 1.5 times as tall as wide, at 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 43126
