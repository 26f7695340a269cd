[tasks]
proof
control

[options]
proof: mode prove
control: mode bmc
control: depth 12
control: expect fail
multiclock on
timeout 600

[engines]
proof: abc pdr
control: smtbmc yices

[script]
read_slang --top stream_entry icg_cell.sv clock_gate.sv stream_entry.sv
hierarchy -top stream_entry
proc
chformal -remove
rename stream_entry gold
copy gold gate
cd gate
proof: connect -nomap -set u_gate.u_icg.SE 1'1
control: connect -nomap -set u_gate.u_icg.ENA 1'0
cd
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
setundef -zero -init

[files]
tb/models/icg_cell.sv
rtl/clock_gate.sv
rtl/stream_entry.sv
