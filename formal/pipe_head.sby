[tasks]
proof
control

[options]
proof: mode prove
control: mode bmc
control: depth 8
control: expect fail
timeout 600

[engines]
proof: abc pdr
control: smtbmc yices

[script]
read_slang --top pipe_view uasp_config.sv core_fifo.sv pipe_unit.sv pipe_view.sv
hierarchy -top pipe_view
proc
chformal -remove
flatten
rename pipe_view gate
copy gate gold
cd gold
connect -nomap -set head_shown 1'1
cd
control: cd gate
control: connect -nomap -set head_shown cmd_valid
control: cd
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
setundef -zero -init

[files]
rtl/uasp_config.sv
rtl/core_fifo.sv
rtl/pipe_unit.sv
formal/pipe_view.sv
