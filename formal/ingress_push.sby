[tasks]
facts
head
control
head_control

[options]
facts: mode prove
control: mode prove
head: mode prove
head: depth 3
head_control: mode bmc
head_control: depth 40
control: expect fail
head_control: expect fail
multiclock on
timeout 1200

[engines]
facts: abc pdr
control: abc pdr
head: smtbmc yices
head_control: abc bmc3

[script]
facts: read_slang --top ingress_push icg_cell.sv fakeregfile_64x64.sv clock_gate.sv synchronizer.sv gray_sync.sv regfile_2clk.sv async_fifo_flop.sv usb_reset_handshake.sv usb_ingress.sv ingress_push.sv
control: read_slang --top ingress_push icg_cell.sv fakeregfile_64x64.sv clock_gate.sv synchronizer.sv gray_sync.sv regfile_2clk.sv async_fifo_flop.sv usb_reset_handshake.sv usb_ingress.sv ingress_push.sv
head: read_slang -D HEAD_DATA --top ingress_push icg_cell.sv fakeregfile_64x64.sv clock_gate.sv synchronizer.sv gray_sync.sv regfile_2clk.sv async_fifo_flop.sv usb_reset_handshake.sv usb_ingress.sv ingress_push.sv
head_control: read_slang -D HEAD_DATA --top ingress_push icg_cell.sv fakeregfile_64x64.sv clock_gate.sv synchronizer.sv gray_sync.sv regfile_2clk.sv async_fifo_flop.sv usb_reset_handshake.sv usb_ingress.sv ingress_push.sv
hierarchy -top ingress_push
proc
formalff -clk2ff w:global_clock %co1 t:$dff %i
setattr -unset replaced_by_gclk w:*
flatten
control: connect -nomap -set u_mutant_fifo.write_reset 1'0
head_control: connect -nomap -set u_mutant_fifo.write_data[0] 1'0
setundef -zero -init

[files]
tb/models/icg_cell.sv
rtl/macros/fakeregfile_64x64.sv
rtl/clock_gate.sv
rtl/synchronizer.sv
rtl/gray_sync.sv
rtl/regfile_2clk.sv
rtl/async_fifo_flop.sv
rtl/usb_reset_handshake.sv
rtl/usb_ingress.sv
formal/ingress_push.sv
