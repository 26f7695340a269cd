[tasks]
slots0 proof
slots1 proof
slots2 proof
slots3 proof
slots4 proof
slots5 proof
slots6 proof
slots7 proof
open00 proof
open01 proof
open02 proof
open03 proof
open04 proof
open05 proof
open06 proof
open07 proof
open08 proof
open09 proof
open10 proof
open11 proof
open12 proof
open13 proof
open14 proof
open15 proof
open16 proof
open17 proof
open18 proof
open19 proof
open20 proof
open21 proof
open22 proof
open23 proof
open24 proof
open25 proof
open26 proof
open27 proof
open28 proof
open29 proof
open30 proof
open31 proof
head proof
head_open proof
header_waits proof
header_slot proof
header_head proof
header_gone proof
frame_gone proof
ahead_near proof
ahead_far proof
ahead_writer proof
ahead_rate proof
ahead_reset_writer proof
reset proof
link proof
link_rest proof
rest proof
reach
control

[options]
proof: mode prove
proof: depth 1
reach: mode bmc
reach: depth 440
reach: expect fail
control: mode bmc
control: depth 440
control: expect fail
multiclock on
timeout 900

[engines]
proof: smtbmc yices
reach: abc bmc3
control: abc bmc3

[script]
proof: read_slang --top tx_stray fakeregfile_64x64.sv regfile_2clk.sv synchronizer.sv prbs31_next.sv emu_tx_port.sv tx_stray.sv
reach: read_slang -D REACH -D WITNESS --top tx_stray fakeregfile_64x64.sv regfile_2clk.sv synchronizer.sv prbs31_next.sv emu_tx_port.sv tx_stray.sv
control: read_slang -D EXTRA_WORD -D WITNESS --top tx_stray fakeregfile_64x64.sv regfile_2clk.sv synchronizer.sv prbs31_next.sv emu_tx_port.sv tx_stray.sv
hierarchy -top tx_stray
proc
formalff -clk2ff w:global_clock %co1 t:$dff %i
setattr -unset replaced_by_gclk w:*
flatten
memory_map
slots0: select -set keep n:g_slot[0].slot_flag* n:g_slot[0].slot_count* n:g_slot[0].slot_header n:g_slot[0].slot_high n:g_slot[1].slot_flag* n:g_slot[1].slot_count* n:g_slot[1].slot_header n:g_slot[1].slot_high n:g_slot[2].slot_flag* n:g_slot[2].slot_count* n:g_slot[2].slot_header n:g_slot[2].slot_high n:g_slot[3].slot_flag* n:g_slot[3].slot_count* n:g_slot[3].slot_header n:g_slot[3].slot_high n:g_slot[4].slot_flag* n:g_slot[4].slot_count* n:g_slot[4].slot_header n:g_slot[4].slot_high n:g_slot[5].slot_flag* n:g_slot[5].slot_count* n:g_slot[5].slot_header n:g_slot[5].slot_high n:g_slot[6].slot_flag* n:g_slot[6].slot_count* n:g_slot[6].slot_header n:g_slot[6].slot_high n:g_slot[7].slot_flag* n:g_slot[7].slot_count* n:g_slot[7].slot_header n:g_slot[7].slot_high
slots1: select -set keep n:g_slot[8].slot_flag* n:g_slot[8].slot_count* n:g_slot[8].slot_header n:g_slot[8].slot_high n:g_slot[9].slot_flag* n:g_slot[9].slot_count* n:g_slot[9].slot_header n:g_slot[9].slot_high n:g_slot[10].slot_flag* n:g_slot[10].slot_count* n:g_slot[10].slot_header n:g_slot[10].slot_high n:g_slot[11].slot_flag* n:g_slot[11].slot_count* n:g_slot[11].slot_header n:g_slot[11].slot_high n:g_slot[12].slot_flag* n:g_slot[12].slot_count* n:g_slot[12].slot_header n:g_slot[12].slot_high n:g_slot[13].slot_flag* n:g_slot[13].slot_count* n:g_slot[13].slot_header n:g_slot[13].slot_high n:g_slot[14].slot_flag* n:g_slot[14].slot_count* n:g_slot[14].slot_header n:g_slot[14].slot_high n:g_slot[15].slot_flag* n:g_slot[15].slot_count* n:g_slot[15].slot_header n:g_slot[15].slot_high
slots2: select -set keep n:g_slot[16].slot_flag* n:g_slot[16].slot_count* n:g_slot[16].slot_header n:g_slot[16].slot_high n:g_slot[17].slot_flag* n:g_slot[17].slot_count* n:g_slot[17].slot_header n:g_slot[17].slot_high n:g_slot[18].slot_flag* n:g_slot[18].slot_count* n:g_slot[18].slot_header n:g_slot[18].slot_high n:g_slot[19].slot_flag* n:g_slot[19].slot_count* n:g_slot[19].slot_header n:g_slot[19].slot_high n:g_slot[20].slot_flag* n:g_slot[20].slot_count* n:g_slot[20].slot_header n:g_slot[20].slot_high n:g_slot[21].slot_flag* n:g_slot[21].slot_count* n:g_slot[21].slot_header n:g_slot[21].slot_high n:g_slot[22].slot_flag* n:g_slot[22].slot_count* n:g_slot[22].slot_header n:g_slot[22].slot_high n:g_slot[23].slot_flag* n:g_slot[23].slot_count* n:g_slot[23].slot_header n:g_slot[23].slot_high
slots3: select -set keep n:g_slot[24].slot_flag* n:g_slot[24].slot_count* n:g_slot[24].slot_header n:g_slot[24].slot_high n:g_slot[25].slot_flag* n:g_slot[25].slot_count* n:g_slot[25].slot_header n:g_slot[25].slot_high n:g_slot[26].slot_flag* n:g_slot[26].slot_count* n:g_slot[26].slot_header n:g_slot[26].slot_high n:g_slot[27].slot_flag* n:g_slot[27].slot_count* n:g_slot[27].slot_header n:g_slot[27].slot_high n:g_slot[28].slot_flag* n:g_slot[28].slot_count* n:g_slot[28].slot_header n:g_slot[28].slot_high n:g_slot[29].slot_flag* n:g_slot[29].slot_count* n:g_slot[29].slot_header n:g_slot[29].slot_high n:g_slot[30].slot_flag* n:g_slot[30].slot_count* n:g_slot[30].slot_header n:g_slot[30].slot_high n:g_slot[31].slot_flag* n:g_slot[31].slot_count* n:g_slot[31].slot_header n:g_slot[31].slot_high
slots4: select -set keep n:g_slot[32].slot_flag* n:g_slot[32].slot_count* n:g_slot[32].slot_header n:g_slot[32].slot_high n:g_slot[33].slot_flag* n:g_slot[33].slot_count* n:g_slot[33].slot_header n:g_slot[33].slot_high n:g_slot[34].slot_flag* n:g_slot[34].slot_count* n:g_slot[34].slot_header n:g_slot[34].slot_high n:g_slot[35].slot_flag* n:g_slot[35].slot_count* n:g_slot[35].slot_header n:g_slot[35].slot_high n:g_slot[36].slot_flag* n:g_slot[36].slot_count* n:g_slot[36].slot_header n:g_slot[36].slot_high n:g_slot[37].slot_flag* n:g_slot[37].slot_count* n:g_slot[37].slot_header n:g_slot[37].slot_high n:g_slot[38].slot_flag* n:g_slot[38].slot_count* n:g_slot[38].slot_header n:g_slot[38].slot_high n:g_slot[39].slot_flag* n:g_slot[39].slot_count* n:g_slot[39].slot_header n:g_slot[39].slot_high
slots5: select -set keep n:g_slot[40].slot_flag* n:g_slot[40].slot_count* n:g_slot[40].slot_header n:g_slot[40].slot_high n:g_slot[41].slot_flag* n:g_slot[41].slot_count* n:g_slot[41].slot_header n:g_slot[41].slot_high n:g_slot[42].slot_flag* n:g_slot[42].slot_count* n:g_slot[42].slot_header n:g_slot[42].slot_high n:g_slot[43].slot_flag* n:g_slot[43].slot_count* n:g_slot[43].slot_header n:g_slot[43].slot_high n:g_slot[44].slot_flag* n:g_slot[44].slot_count* n:g_slot[44].slot_header n:g_slot[44].slot_high n:g_slot[45].slot_flag* n:g_slot[45].slot_count* n:g_slot[45].slot_header n:g_slot[45].slot_high n:g_slot[46].slot_flag* n:g_slot[46].slot_count* n:g_slot[46].slot_header n:g_slot[46].slot_high n:g_slot[47].slot_flag* n:g_slot[47].slot_count* n:g_slot[47].slot_header n:g_slot[47].slot_high
slots6: select -set keep n:g_slot[48].slot_flag* n:g_slot[48].slot_count* n:g_slot[48].slot_header n:g_slot[48].slot_high n:g_slot[49].slot_flag* n:g_slot[49].slot_count* n:g_slot[49].slot_header n:g_slot[49].slot_high n:g_slot[50].slot_flag* n:g_slot[50].slot_count* n:g_slot[50].slot_header n:g_slot[50].slot_high n:g_slot[51].slot_flag* n:g_slot[51].slot_count* n:g_slot[51].slot_header n:g_slot[51].slot_high n:g_slot[52].slot_flag* n:g_slot[52].slot_count* n:g_slot[52].slot_header n:g_slot[52].slot_high n:g_slot[53].slot_flag* n:g_slot[53].slot_count* n:g_slot[53].slot_header n:g_slot[53].slot_high n:g_slot[54].slot_flag* n:g_slot[54].slot_count* n:g_slot[54].slot_header n:g_slot[54].slot_high n:g_slot[55].slot_flag* n:g_slot[55].slot_count* n:g_slot[55].slot_header n:g_slot[55].slot_high
slots7: select -set keep n:g_slot[56].slot_flag* n:g_slot[56].slot_count* n:g_slot[56].slot_header n:g_slot[56].slot_high n:g_slot[57].slot_flag* n:g_slot[57].slot_count* n:g_slot[57].slot_header n:g_slot[57].slot_high n:g_slot[58].slot_flag* n:g_slot[58].slot_count* n:g_slot[58].slot_header n:g_slot[58].slot_high n:g_slot[59].slot_flag* n:g_slot[59].slot_count* n:g_slot[59].slot_header n:g_slot[59].slot_high n:g_slot[60].slot_flag* n:g_slot[60].slot_count* n:g_slot[60].slot_header n:g_slot[60].slot_high n:g_slot[61].slot_flag* n:g_slot[61].slot_count* n:g_slot[61].slot_header n:g_slot[61].slot_high n:g_slot[62].slot_flag* n:g_slot[62].slot_count* n:g_slot[62].slot_header n:g_slot[62].slot_high n:g_slot[63].slot_flag* n:g_slot[63].slot_count* n:g_slot[63].slot_header n:g_slot[63].slot_high
open00: select -set keep n:g_slot[0].slot_open n:g_slot[1].slot_open
open01: select -set keep n:g_slot[2].slot_open n:g_slot[3].slot_open
open02: select -set keep n:g_slot[4].slot_open n:g_slot[5].slot_open
open03: select -set keep n:g_slot[6].slot_open n:g_slot[7].slot_open
open04: select -set keep n:g_slot[8].slot_open n:g_slot[9].slot_open
open05: select -set keep n:g_slot[10].slot_open n:g_slot[11].slot_open
open06: select -set keep n:g_slot[12].slot_open n:g_slot[13].slot_open
open07: select -set keep n:g_slot[14].slot_open n:g_slot[15].slot_open
open08: select -set keep n:g_slot[16].slot_open n:g_slot[17].slot_open
open09: select -set keep n:g_slot[18].slot_open n:g_slot[19].slot_open
open10: select -set keep n:g_slot[20].slot_open n:g_slot[21].slot_open
open11: select -set keep n:g_slot[22].slot_open n:g_slot[23].slot_open
open12: select -set keep n:g_slot[24].slot_open n:g_slot[25].slot_open
open13: select -set keep n:g_slot[26].slot_open n:g_slot[27].slot_open
open14: select -set keep n:g_slot[28].slot_open n:g_slot[29].slot_open
open15: select -set keep n:g_slot[30].slot_open n:g_slot[31].slot_open
open16: select -set keep n:g_slot[32].slot_open n:g_slot[33].slot_open
open17: select -set keep n:g_slot[34].slot_open n:g_slot[35].slot_open
open18: select -set keep n:g_slot[36].slot_open n:g_slot[37].slot_open
open19: select -set keep n:g_slot[38].slot_open n:g_slot[39].slot_open
open20: select -set keep n:g_slot[40].slot_open n:g_slot[41].slot_open
open21: select -set keep n:g_slot[42].slot_open n:g_slot[43].slot_open
open22: select -set keep n:g_slot[44].slot_open n:g_slot[45].slot_open
open23: select -set keep n:g_slot[46].slot_open n:g_slot[47].slot_open
open24: select -set keep n:g_slot[48].slot_open n:g_slot[49].slot_open
open25: select -set keep n:g_slot[50].slot_open n:g_slot[51].slot_open
open26: select -set keep n:g_slot[52].slot_open n:g_slot[53].slot_open
open27: select -set keep n:g_slot[54].slot_open n:g_slot[55].slot_open
open28: select -set keep n:g_slot[56].slot_open n:g_slot[57].slot_open
open29: select -set keep n:g_slot[58].slot_open n:g_slot[59].slot_open
open30: select -set keep n:g_slot[60].slot_open n:g_slot[61].slot_open
open31: select -set keep n:g_slot[62].slot_open n:g_slot[63].slot_open
head: select -set keep n:head_header n:head_payload n:head_present n:writer_* n:stray n:read_*
head_open: select -set keep n:head_open
header_waits: select -set keep n:header_waits
header_slot: select -set keep n:header_slot
header_head: select -set keep n:header_head
header_gone: select -set keep n:header_gone
frame_gone: select -set keep n:frame_gone
ahead_near: select -set keep n:ahead_wtx n:ahead_seen2 n:ahead_reset_seen2
ahead_far: select -set keep n:ahead_seen1 n:ahead_reset_seen1 n:ahead_reset_stop
ahead_writer: select -set keep n:ahead_writer
ahead_rate: select -set keep n:ahead_rate
ahead_reset_writer: select -set keep n:ahead_reset_writer
reset: select -set keep n:reset_active n:reset_counts n:reset_long n:reset_reader n:reset_core* n:reset_writer n:reset_seen* n:after_core* n:after_room n:after_clear n:core_* n:emu_length
link: select -set keep n:down_* n:fall_* n:link_stage* n:link_wait_bound n:rise_* n:start_state
link_rest: select -set keep n:link_rests n:link_low_* n:reset_down n:after_down
rest: select -set named n:g_slot[0].slot_flag* n:g_slot[0].slot_count* n:g_slot[0].slot_header n:g_slot[0].slot_high n:g_slot[1].slot_flag* n:g_slot[1].slot_count* n:g_slot[1].slot_header n:g_slot[1].slot_high n:g_slot[2].slot_flag* n:g_slot[2].slot_count* n:g_slot[2].slot_header n:g_slot[2].slot_high n:g_slot[3].slot_flag* n:g_slot[3].slot_count* n:g_slot[3].slot_header n:g_slot[3].slot_high n:g_slot[4].slot_flag* n:g_slot[4].slot_count* n:g_slot[4].slot_header n:g_slot[4].slot_high n:g_slot[5].slot_flag* n:g_slot[5].slot_count* n:g_slot[5].slot_header n:g_slot[5].slot_high n:g_slot[6].slot_flag* n:g_slot[6].slot_count* n:g_slot[6].slot_header n:g_slot[6].slot_high n:g_slot[7].slot_flag* n:g_slot[7].slot_count* n:g_slot[7].slot_header n:g_slot[7].slot_high n:g_slot[8].slot_flag* n:g_slot[8].slot_count* n:g_slot[8].slot_header n:g_slot[8].slot_high n:g_slot[9].slot_flag* n:g_slot[9].slot_count* n:g_slot[9].slot_header n:g_slot[9].slot_high n:g_slot[10].slot_flag* n:g_slot[10].slot_count* n:g_slot[10].slot_header n:g_slot[10].slot_high n:g_slot[11].slot_flag* n:g_slot[11].slot_count* n:g_slot[11].slot_header n:g_slot[11].slot_high n:g_slot[12].slot_flag* n:g_slot[12].slot_count* n:g_slot[12].slot_header n:g_slot[12].slot_high n:g_slot[13].slot_flag* n:g_slot[13].slot_count* n:g_slot[13].slot_header n:g_slot[13].slot_high n:g_slot[14].slot_flag* n:g_slot[14].slot_count* n:g_slot[14].slot_header n:g_slot[14].slot_high n:g_slot[15].slot_flag* n:g_slot[15].slot_count* n:g_slot[15].slot_header n:g_slot[15].slot_high n:g_slot[16].slot_flag* n:g_slot[16].slot_count* n:g_slot[16].slot_header n:g_slot[16].slot_high n:g_slot[17].slot_flag* n:g_slot[17].slot_count* n:g_slot[17].slot_header n:g_slot[17].slot_high n:g_slot[18].slot_flag* n:g_slot[18].slot_count* n:g_slot[18].slot_header n:g_slot[18].slot_high n:g_slot[19].slot_flag* n:g_slot[19].slot_count* n:g_slot[19].slot_header n:g_slot[19].slot_high n:g_slot[20].slot_flag* n:g_slot[20].slot_count* n:g_slot[20].slot_header n:g_slot[20].slot_high n:g_slot[21].slot_flag* n:g_slot[21].slot_count* n:g_slot[21].slot_header n:g_slot[21].slot_high n:g_slot[22].slot_flag* n:g_slot[22].slot_count* n:g_slot[22].slot_header n:g_slot[22].slot_high n:g_slot[23].slot_flag* n:g_slot[23].slot_count* n:g_slot[23].slot_header n:g_slot[23].slot_high n:g_slot[24].slot_flag* n:g_slot[24].slot_count* n:g_slot[24].slot_header n:g_slot[24].slot_high n:g_slot[25].slot_flag* n:g_slot[25].slot_count* n:g_slot[25].slot_header n:g_slot[25].slot_high n:g_slot[26].slot_flag* n:g_slot[26].slot_count* n:g_slot[26].slot_header n:g_slot[26].slot_high n:g_slot[27].slot_flag* n:g_slot[27].slot_count* n:g_slot[27].slot_header n:g_slot[27].slot_high n:g_slot[28].slot_flag* n:g_slot[28].slot_count* n:g_slot[28].slot_header n:g_slot[28].slot_high n:g_slot[29].slot_flag* n:g_slot[29].slot_count* n:g_slot[29].slot_header n:g_slot[29].slot_high n:g_slot[30].slot_flag* n:g_slot[30].slot_count* n:g_slot[30].slot_header n:g_slot[30].slot_high n:g_slot[31].slot_flag* n:g_slot[31].slot_count* n:g_slot[31].slot_header n:g_slot[31].slot_high n:g_slot[32].slot_flag* n:g_slot[32].slot_count* n:g_slot[32].slot_header n:g_slot[32].slot_high n:g_slot[33].slot_flag* n:g_slot[33].slot_count* n:g_slot[33].slot_header n:g_slot[33].slot_high n:g_slot[34].slot_flag* n:g_slot[34].slot_count* n:g_slot[34].slot_header n:g_slot[34].slot_high n:g_slot[35].slot_flag* n:g_slot[35].slot_count* n:g_slot[35].slot_header n:g_slot[35].slot_high n:g_slot[36].slot_flag* n:g_slot[36].slot_count* n:g_slot[36].slot_header n:g_slot[36].slot_high n:g_slot[37].slot_flag* n:g_slot[37].slot_count* n:g_slot[37].slot_header n:g_slot[37].slot_high n:g_slot[38].slot_flag* n:g_slot[38].slot_count* n:g_slot[38].slot_header n:g_slot[38].slot_high n:g_slot[39].slot_flag* n:g_slot[39].slot_count* n:g_slot[39].slot_header n:g_slot[39].slot_high n:g_slot[40].slot_flag* n:g_slot[40].slot_count* n:g_slot[40].slot_header n:g_slot[40].slot_high n:g_slot[41].slot_flag* n:g_slot[41].slot_count* n:g_slot[41].slot_header n:g_slot[41].slot_high n:g_slot[42].slot_flag* n:g_slot[42].slot_count* n:g_slot[42].slot_header n:g_slot[42].slot_high n:g_slot[43].slot_flag* n:g_slot[43].slot_count* n:g_slot[43].slot_header n:g_slot[43].slot_high n:g_slot[44].slot_flag* n:g_slot[44].slot_count* n:g_slot[44].slot_header n:g_slot[44].slot_high n:g_slot[45].slot_flag* n:g_slot[45].slot_count* n:g_slot[45].slot_header n:g_slot[45].slot_high n:g_slot[46].slot_flag* n:g_slot[46].slot_count* n:g_slot[46].slot_header n:g_slot[46].slot_high n:g_slot[47].slot_flag* n:g_slot[47].slot_count* n:g_slot[47].slot_header n:g_slot[47].slot_high n:g_slot[48].slot_flag* n:g_slot[48].slot_count* n:g_slot[48].slot_header n:g_slot[48].slot_high n:g_slot[49].slot_flag* n:g_slot[49].slot_count* n:g_slot[49].slot_header n:g_slot[49].slot_high n:g_slot[50].slot_flag* n:g_slot[50].slot_count* n:g_slot[50].slot_header n:g_slot[50].slot_high n:g_slot[51].slot_flag* n:g_slot[51].slot_count* n:g_slot[51].slot_header n:g_slot[51].slot_high n:g_slot[52].slot_flag* n:g_slot[52].slot_count* n:g_slot[52].slot_header n:g_slot[52].slot_high n:g_slot[53].slot_flag* n:g_slot[53].slot_count* n:g_slot[53].slot_header n:g_slot[53].slot_high n:g_slot[54].slot_flag* n:g_slot[54].slot_count* n:g_slot[54].slot_header n:g_slot[54].slot_high n:g_slot[55].slot_flag* n:g_slot[55].slot_count* n:g_slot[55].slot_header n:g_slot[55].slot_high n:g_slot[56].slot_flag* n:g_slot[56].slot_count* n:g_slot[56].slot_header n:g_slot[56].slot_high n:g_slot[57].slot_flag* n:g_slot[57].slot_count* n:g_slot[57].slot_header n:g_slot[57].slot_high n:g_slot[58].slot_flag* n:g_slot[58].slot_count* n:g_slot[58].slot_header n:g_slot[58].slot_high n:g_slot[59].slot_flag* n:g_slot[59].slot_count* n:g_slot[59].slot_header n:g_slot[59].slot_high n:g_slot[60].slot_flag* n:g_slot[60].slot_count* n:g_slot[60].slot_header n:g_slot[60].slot_high n:g_slot[61].slot_flag* n:g_slot[61].slot_count* n:g_slot[61].slot_header n:g_slot[61].slot_high n:g_slot[62].slot_flag* n:g_slot[62].slot_count* n:g_slot[62].slot_header n:g_slot[62].slot_high n:g_slot[63].slot_flag* n:g_slot[63].slot_count* n:g_slot[63].slot_header n:g_slot[63].slot_high n:g_slot[0].slot_open n:g_slot[1].slot_open n:g_slot[2].slot_open n:g_slot[3].slot_open n:g_slot[4].slot_open n:g_slot[5].slot_open n:g_slot[6].slot_open n:g_slot[7].slot_open n:g_slot[8].slot_open n:g_slot[9].slot_open n:g_slot[10].slot_open n:g_slot[11].slot_open n:g_slot[12].slot_open n:g_slot[13].slot_open n:g_slot[14].slot_open n:g_slot[15].slot_open n:g_slot[16].slot_open n:g_slot[17].slot_open n:g_slot[18].slot_open n:g_slot[19].slot_open n:g_slot[20].slot_open n:g_slot[21].slot_open n:g_slot[22].slot_open n:g_slot[23].slot_open n:g_slot[24].slot_open n:g_slot[25].slot_open n:g_slot[26].slot_open n:g_slot[27].slot_open n:g_slot[28].slot_open n:g_slot[29].slot_open n:g_slot[30].slot_open n:g_slot[31].slot_open n:g_slot[32].slot_open n:g_slot[33].slot_open n:g_slot[34].slot_open n:g_slot[35].slot_open n:g_slot[36].slot_open n:g_slot[37].slot_open n:g_slot[38].slot_open n:g_slot[39].slot_open n:g_slot[40].slot_open n:g_slot[41].slot_open n:g_slot[42].slot_open n:g_slot[43].slot_open n:g_slot[44].slot_open n:g_slot[45].slot_open n:g_slot[46].slot_open n:g_slot[47].slot_open n:g_slot[48].slot_open n:g_slot[49].slot_open n:g_slot[50].slot_open n:g_slot[51].slot_open n:g_slot[52].slot_open n:g_slot[53].slot_open n:g_slot[54].slot_open n:g_slot[55].slot_open n:g_slot[56].slot_open n:g_slot[57].slot_open n:g_slot[58].slot_open n:g_slot[59].slot_open n:g_slot[60].slot_open n:g_slot[61].slot_open n:g_slot[62].slot_open n:g_slot[63].slot_open n:head_header n:head_payload n:head_present n:writer_* n:stray n:read_* n:head_open n:header_waits n:header_slot n:header_head n:header_gone n:frame_gone n:ahead_wtx n:ahead_seen2 n:ahead_reset_seen2 n:ahead_seen1 n:ahead_reset_seen1 n:ahead_reset_stop n:ahead_writer n:ahead_rate n:ahead_reset_writer n:reset_active n:reset_counts n:reset_long n:reset_reader n:reset_core* n:reset_writer n:reset_seen* n:after_core* n:after_room n:after_clear n:core_* n:emu_length n:down_* n:fall_* n:link_stage* n:link_wait_bound n:rise_* n:start_state n:link_rests n:link_low_* n:reset_down n:after_down
rest: select -set keep t:$check t:$assert %u @named %d
# each proof task checks its own claims and takes every other claim as holding one step
# earlier, so together the tasks make one step of 1-induction over all claims; a single task
# with every claim does not finish
proof: select -set other t:$check t:$assert %u @keep %d r:TRG_WIDTH=0 %i
proof: chformal -assert -delay 1 @other
proof: chformal -assert -assert2assume @other
reach: chformal -assert -remove t:$check t:$assert %u n:flowing %d
control: chformal -assert -remove t:$check t:$assert %u n:stray %d
setundef -zero -init
opt

[files]
rtl/macros/fakeregfile_64x64.sv
rtl/regfile_2clk.sv
rtl/synchronizer.sv
rtl/prbs31_next.sv
rtl/emu_tx_port.sv
formal/tx_stray.sv
