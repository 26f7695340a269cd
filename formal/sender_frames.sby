[tasks]
proof
reach
control
rate_control

[options]
proof: mode prove
proof: depth 16
reach: mode bmc
reach: depth 40
reach: expect fail
control: mode bmc
control: depth 20
control: expect fail
rate_control: mode bmc
rate_control: depth 30
rate_control: expect fail
timeout 900

[engines]
smtbmc yices

[script]
# four streams: the claims are on frame shape and rate, which the stream count enters only through
# the choice of stream, and the command order's age matrix at 17 streams left the proof and the
# reach task undecided after 900 s
read_slang --ignore-assertions --blackboxed-module frame_check -G STREAMS=4 --top sender_frames uasp_config.sv core_fifo.sv frame_sender.sv sender_frames.sv
delete =frame_check
proof: read_slang --top frame_check sender_frames.sv
reach: read_slang -D REACH --top frame_check sender_frames.sv
control: read_slang -D SHORT_LINK_LOW --top frame_check sender_frames.sv
rate_control: read_slang -D ANY_WAIT --top frame_check sender_frames.sv
hierarchy -top sender_frames
proc
flatten
reach: chformal -assert -remove t:$check t:$assert %u n:u_check.long_frame_done %d
control: chformal -assert -remove t:$check t:$assert %u n:u_check.frame_header n:u_check.frame_payload %u %d
rate_control: chformal -assert -remove t:$check t:$assert %u n:u_check.rate %d
setundef -zero -init

[files]
rtl/uasp_config.sv
rtl/core_fifo.sv
rtl/frame_sender.sv
formal/sender_frames.sv
