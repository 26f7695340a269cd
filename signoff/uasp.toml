include = ["signoff/uasp.limits.toml", "signoff/views.toml"]
design = "design.json"

# a flat block of 60,000 cells and 24 macros: every tool gets twice its usual time
patience = 2

# the layout judged, by default the routed block (-D layout=build/uasp/4_place.odb while the back end runs)
[vars]
layout = "build/uasp/final/uasp.odb"

[files]
synth = "build/uasp/synth/uasp.v"
odb = "$layout"
gds = "build/uasp/final/uasp.gds"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# port drive and load, as the SDCs set them
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# shift mode: scan ports, and the functional ports held by neighbouring logic on the test clock
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched into chains after global placement"

# lockup latches between clock branches of a scan chain
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a scan chain that passes from one clock branch to the next does so through a latch that is open while the clock is low, so that the next branch captures the bit half a cycle after it is launched"

# ports that the design leaves constant or unread
[[allow]]
what = "constant_output"
names = ["usb_din_stream[6]", "usb_din_stream[7]", "usb_din_stream[8]", "usb_din_stream[9]", "usb_din_stream[10]", "usb_din_stream[11]", "usb_din_stream[12]", "usb_din_stream[13]", "usb_din_stream[14]", "usb_din_stream[15]", "usb_prime_stream[6]", "usb_prime_stream[7]", "usb_prime_stream[8]", "usb_prime_stream[9]", "usb_prime_stream[10]", "usb_prime_stream[11]", "usb_prime_stream[12]", "usb_prime_stream[13]", "usb_prime_stream[14]", "usb_prime_stream[15]", "usb_sts_bytes[0]", "usb_sts_bytes[1]"]
reason = "the core forms a tag as a five-bit stream index plus one, so bits 15 to 6 of the data-in and prime stream fields are always 0, and every IU that the block sends is a whole number of 32-bit words, so the two low bits of the last beat's byte count are 0"

[[allow]]
what = "unread_input"
names = ["usb_cmd_stream", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the command pipe carries stream 0 by the interface, and the widest writable register field is six bits (IRQ_EN, ERR), so write data bits 31 to 6 are ignored"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_usb_n", "rst_emu_rx_n", "rst_emu_tx_n", "rst_apb_n"]
reason = "each reset port enters a two-stage synchronizer in its own domain"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage[1]", "u_emu_rx_port.read_reset_q", "u_emu_rx_port.write_reset_q", "u_emu_tx_port.tx_reset_active", "u_usb_egress.u_handshake.usb_reset_delay[0]"]
reason = "a domain's synchronized reset holds the far side of each crossing in reset through that side's own two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.error_bits", "u_apb_regs.request_toggle", "u_apb_regs.response_toggle", "u_emu_rx_port.remote_locked", "u_emu_rx_port.rx_link_up", "u_emu_rx_port.rx_locked", "u_emu_rx_port.write_gray", "u_emu_tx_port.read_gray", "u_emu_tx_port.read_pointer[6]", "u_emu_tx_port.tx_up", "u_emu_tx_port.write_gray", "u_usb_egress.din_read_gray", "u_usb_egress.done_gray", "u_usb_egress.u_din_desc_fifo.read_gray", "u_usb_egress.u_din_desc_fifo.write_gray", "u_usb_egress.u_din_desc_fifo.write_pointer[2]", "u_usb_egress.u_din_desc_fifo.read_pointer[2]", "u_usb_egress.u_handshake.acknowledge", "u_usb_egress.u_handshake.request", "u_usb_egress.u_prime_fifo.read_gray", "u_usb_egress.u_prime_fifo.write_gray", "u_usb_egress.u_prime_fifo.read_pointer[2]", "u_usb_egress.u_sts_fifo.read_gray", "u_usb_egress.u_sts_fifo.write_gray", "u_usb_egress.u_sts_fifo.write_pointer[2]", "u_usb_ingress.dout_read_gray", "u_usb_ingress.u_cmd_fifo.read_gray", "u_usb_ingress.u_cmd_fifo.write_gray", "u_usb_ingress.u_cmd_fifo.read_pointer[2]", "u_usb_ingress.u_desc_fifo.read_gray", "u_usb_ingress.u_desc_fifo.write_gray", "u_usb_ingress.u_handshake.acknowledge", "u_usb_ingress.u_handshake.request"]
reason = "Gray-coded FIFO pointers, the request and acknowledge toggles of the APB and reset handshakes, and level bits (link up, lock, sticky error bits), each bit into a two-stage synchronizer. The top bit of a Gray pointer equals the top bit of its binary count, and synthesis keeps one register for both, under either name (read_pointer[6], read_pointer[2] or write_pointer[2], as it chooses for each FIFO)"

[[crossing]]
scheme = "qualified"
from = ["u_usb_ingress.u_desc_fifo.g_entry[*].word", "u_usb_ingress.u_cmd_fifo.g_entry[*].word", "u_usb_egress.u_sts_fifo.g_entry[*].word", "u_usb_egress.u_prime_fifo.g_entry[*].word", "u_usb_egress.u_din_desc_fifo.g_entry[*].word"]
reason = "flop FIFO entries are read only once the synchronized write pointer shows them written, and are not written again until the synchronized read pointer shows them read"

[[crossing]]
scheme = "qualified"
from = ["u_emu_tx_port.frame_flags", "u_emu_rx_port.frame_flags"]
reason = "the frame flags are kept in flops beside the FIFO macro's words and read under the same synchronized pointers"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.request_write", "u_apb_regs.request_index", "u_apb_regs.request_data", "u_apb_regs.response_data"]
reason = "the APB request and its response are held from their toggle until the acknowledge, and sampled on the synchronized toggle"
