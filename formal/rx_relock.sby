[tasks]
proof
control

[options]
proof: mode prove
proof: depth 2
control: mode bmc
control: depth 300
control: expect fail
timeout 600

[engines]
proof: smtbmc yices
control: abc bmc3

[script]
proof: read_slang --top rx_relock fakeregfile_64x64.sv regfile_2clk.sv synchronizer.sv prbs31_next.sv emu_rx_port.sv rx_relock.sv
control: read_slang -D TIGHT --top rx_relock fakeregfile_64x64.sv regfile_2clk.sv synchronizer.sv prbs31_next.sv emu_rx_port.sv rx_relock.sv
hierarchy -top rx_relock
proc
flatten
chformal -assert -remove t:$check t:$assert %u n:relock n:matched n:locked n:up_locked %u %u %u %d
setundef -zero -init

[files]
rtl/macros/fakeregfile_64x64.sv
rtl/regfile_2clk.sv
rtl/synchronizer.sv
rtl/prbs31_next.sv
rtl/emu_rx_port.sv
formal/rx_relock.sv
