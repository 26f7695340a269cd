run,rtl,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,minutes,record
place-1,working tree before 595e36e,4_place,-137.8,-67419,not reported,0.10,not routed,25528,23.1,place-1.rst
ci-1,595e36e,4_place,-43.3,-9916,-38.3,0.10,not routed,24852,16.2,ci-1.rst
repair-1,working tree after 76f924f,repair trials on one placed database,-244.3,-290229,not reported,n/a,not routed,n/a,0.4,repair-1.rst
ci-3,working tree after 09e43f3,4_place,-78.7,-18353,not reported,0.10,not routed,24876,16.7,ci-3.rst
ci-4,working tree after f27aeb3,4_place,-37.7,-1960,-38.3,0.10,not routed,24609,13.7,
ci-5,3cf7281,4_place,-43.8,-4396,-38.3,0.10,not routed,24493,15.5,
ci-6,609eaaf,4_place,0.9,0,not reported,0.10,not routed,24293,10.0,
streams-1,609eaaf with STREAMS set per run,1_synth at STREAMS 32 24 20 18 17,n/a,n/a,n/a,n/a,not routed,20698 to 22694,2.5 each,streams-1.rst
place-2,0758ba5,4_place,15.9,0,not reported,0.10,not routed,22084,8.9,place-2.rst
route-1,655a35b flow on 0758ba5 RTL,7_route (detailed route; fill failed),+0.6 at global route,0 at global route,+10.0 at global route,0,36 router markers,22987,76,route-1.rst
route-2,dcceb0e flow on 0758ba5 RTL,final and GDS; full sign-off,-65.9,-3619,met func / -295.2 shift,0,0 router markers; 2 DRC (M6.W.3),22963,43 plus 24 sign-off,route-2.rst
route-3,f553bda flow on the route-2 placement,final and GDS; sign-off of the layout and timing groups,-5.1,-5,met func / -246.5 shift,0,0 router markers; 0 DRC,23001,40 plus 13 sign-off,route-3.rst
route-4,a33d7e1 (make signoff from a clean clone),stopped in global-route repair,-96.2 at global route before repair,-166951 at global route before repair,-154.7 shift after its repair,not reached,not routed,n/a,about 28,route-4.rst
route-5,2b11a5a (make signoff; stages up to the tree from route-4 by hash),final and GDS; full sign-off,+29.6,0,-13.9 func FF / -27.7 shift FF,0,0 router markers; 0 DRC,22917,77 plus 30 sign-off,route-5.rst
clock-layers-1,a33d7e1 with the tree on M6 and M7 (experiment),detailed route; slack clocks and electrical,-23.7 before ECO,-81,-153.5 shift (old constraints),0,0 router markers,n/a,about 120 on 3 threads,clock-layers-1.rst
route-6,d7c5d83 (make signoff; stages up to detailed route from route-5 by hash),ECO; final and GDS; full sign-off,+7.6,0,-0.4 func FF / -0.4 shift FF,0,1 router marker (M3 spacing); 0 DRC,22892,24 plus 25 sign-off,route-6.rst
route-7,0f5c48d (make gds; stages up to detailed route from route-6 by hash),ECO; final and GDS; slack electrical routing clocks drc structure,+9.2,0,+3.8,0,1 router marker (M3 spacing); 0 DRC,n/a,21 plus 11 sign-off,route-7.rst
route-8,2a90783 (make signoff; stages up to detailed route from route-7 by hash),ECO; final and GDS; full sign-off: SIGNOFF PASS,+10.4,0,+5.4,0,0 router markers; 0 DRC,22895,23 plus 28 sign-off,route-8.rst
route-9,77ded74 (reworked tree stage; experiment; make route on 8 threads then make signoff on 4),tree to GDS; full sign-off: clocks fail,+24.9,0,+5.9,0,0 router markers; 0 DRC,22786,81 plus about 28 sign-off,route-9.rst
mutants-1,2f9e141 (RTL of 0758ba5),function checks: bench coverage mutants,n/a,n/a,n/a,n/a,not routed,n/a,10.0 and 11.5 on 4 threads,mutants-1.rst
tree-exp,56ab838 and a8db394 (tree stage alone on the placed database of route-8; seven experiments),5_1_cts_tree; clock arrivals on global-route parasitics,n/a,n/a,n/a,n/a,not routed,n/a,about 10 plus 8 each on 4 or 8 threads,tree-exp.rst
views-1,56ab838 (the check; views and final database of run route-8 at 2a90783),views at a top against flat timing: fails at both corners,n/a,n/a,view hold up to +191.0 (slow) and +94.2 (fast) optimistic,n/a,n/a,n/a,about 3 a corner on 3 threads,views-1.rst
route-10,a8db394 (make signoff; stages up to placement from a first try at 56ab838 by hash),tree to GDS; full sign-off: structure equiv gatesim rtl power ir record fail (ECO slew buffer),+25.5,0,0.0,0,0 router markers; 0 DRC,9003.9 cell,77 to GDS plus 27 sign-off,route-10.rst
route-11,6644bed (make signoff; stages up to detailed route from route-10 by hash),ECO; final and GDS; full sign-off: slack fails (hold shift FF -0.013 ps on one path),+24.9,0,-0.013 shift FF,0,0 router markers; 0 DRC,9003.9 cell,20 plus 15 sign-off,route-11.rst
route-12,6f60788 (make signoff; stages up to detailed route from route-11 by hash),ECO: database identical to route-11 by hash; sign-off stopped after slack failed as in route-11,+24.9,0,-0.013 shift FF,0,0 router markers; 0 DRC,9003.9 cell,20 plus 10 sign-off,route-11.rst
route-13,dffd304 (make signoff; stages up to detailed route from route-11 by hash; sign-off again at bf3bd7d),ECO; final and GDS; full sign-off: SIGNOFF PASS after the stale pending row was removed,+28.5,0,+2.1,0,0 router markers; 0 DRC,9012.7 cell,21 plus 28 sign-off (twice),route-13.rst
route-14,5f87c56 (make signoff from route-11's placement by hash),tree and global route; stopped in global-route hold repair (1044 endpoints at up to -139.7 ps),n/a,n/a,-139.7 global-route estimate,not read,not routed,n/a,about 25,route-16.rst
route-15,5f87c56 with the branch buffers left out (make signoff on 4 threads from route-11's placement by hash),tree to GDS; full sign-off: slack fails (output hold shift FF -6.1 ps on 27 ports),+20.4,0,-6.1 output shift FF,0,0 router markers; 0 DRC,8982.7 cell,about 120 plus 28 sign-off,route-16.rst
route-16,4937aaa (make signoff from route-11's placement by hash),tree to GDS; sign-off stopped after slack failed (output hold shift FF -11.7 ps on 102 ports),n/a,0,-11.7 output shift FF,0,not read,not read,about 75 plus 4 sign-off,route-16.rst
route-17,4b1a111 (ECO on route-16's detailed route by hash; 4 threads),ECO; stopped on DRT-1231 and fell back to the full reroute; ended by the session's stop before it finished,n/a,n/a,n/a,0,not read,not read,over 60,route-16.rst
tree-exp-2,6351577 and 2adee4d (tree stage on route-16's placement; 2 threads),tree stage up to the trunk and upper tree; placement parasitics,n/a,n/a,n/a,n/a,not routed,n/a,about 3 a try,tree-exp-2.rst
route-18,0f93e2d (ECO on route-16's detailed route by hash; 4 threads),ECO; the access-point retry passed; stopped by the out-of-memory killer in the marker route,n/a,n/a,n/a,0,not read,not read,about 52,route-20.rst
route-19,8355fb2 (route-16's placement by hash; 3 threads),tree to detailed route (restarted from its global route by hash after the out-of-memory killer stopped its first detailed route); clock report before the ECO,+10.3 before the ECO,n/a,-5.5 before the ECO,0,0 router markers before the ECO,not read,about 130 over two starts,route-20.rst
route-20,8b8f390 (make signoff from a clean checkout with an empty build folder; 6 threads),synthesis to GDS; full sign-off: SIGNOFF PASS (29 checks); own checks pass but the skew schedule at the fast corner,+26.2,0,+6.5,0,0 router markers; 0 DRC,8989.7 cell,104 to GDS plus 46 sign-off plus 20 own checks,route-20.rst
route-21,dcbfb6e (make signoff from a clean checkout with an empty build folder; 6 threads),synthesis to detailed route; ECO stopped on DRT-1231 in its marker route; clock report before the ECO,-3.2 before the ECO,n/a,-35.0 before the ECO,0,0 router markers before the ECO,not read,about 100 to the ECO,route-20.rst
mutants-2,5373b87 (signoff run --only lock design bench mutants coverage; make formal),mutants 23 and 27 proved equivalent; 0 and 21 neither killed nor proved,n/a,n/a,n/a,n/a,n/a,n/a,about 11 plus 5 for the proofs,mutants-2.rst
views-2,8f47b5b (make views and make views-check on route-13; 2 threads),views of route-13 at a one-instance top: every port and clock within 5 ps in both modes and corners,n/a,n/a,n/a,n/a,n/a,n/a,21 plus 13,views-2.rst
handoff-1,f6e11ff (abstract; drop-in; schedule table on route-13; 2 threads),abstract read back with the notch free; drop-in placed and routed; schedule table of 519 sinks,n/a,n/a,n/a,n/a,0 router markers at the top,n/a,about 10,handoff-1.rst
views-3,1bae4e8 (make views RUN=route-20 and make views-check on route-20; 3 threads),views of route-20 at a one-instance top: every port and clock within 5 ps in both modes and corners; drop-in passes,n/a,n/a,n/a,n/a,0 router markers at the top,n/a,16 plus 10,views-3.rst
release-1,28006b4 (make signoff in route-20's build folder by hash; signoff run --release; 6 threads),sign-off and own checks again: SIGNOFF PASS (29 checks); --release: SIGNOFF PASS; own checks pass but the skew schedule at the fast corner,+26.2,0,+6.5,0,0 DRC,8989.7 cell,44 plus about 45 for --release,release-1.rst
trunk-width-1,3e942af (route-13's trunk drawn at 0.096 um on M6 and M7; signoff run --only drc; 2 threads),deck passes with one new stock-class rule (V6.M7.AUX.2 6 markers); detailed route under the rule stopped over 10 GB five times,n/a,n/a,n/a,n/a,0 judged DRC (89 of 442 windows),n/a,about 240,trunk-width-1.rst
schedule-corners-1,23551ad (scripts/clock_chains.tcl on route-20's final database and sign-off parasitics; 2 threads),core-side macro clock paths traced per stage at both corners: 0 delay buffers lose 21.0 to 23.8 ps of lead at fast and 3 buffers lose none,n/a,n/a,n/a,n/a,n/a,n/a,2,schedule-corners-1.rst
mutants-3,08f7a78 (signoff run --only bench mutants coverage; again with the staging pin bench as extra_bench in a copy of the configuration; 3 threads),mutant 21 caught by the staging pin bench: 27 of 30 with it and 26 of 30 without; mutant 0 neither caught nor proved (stray and frame_sender harnesses undecided by abc pdr),n/a,n/a,n/a,n/a,n/a,n/a,about 11 and 13 plus about 50 for the harness trials,mutants-3.rst
route-22,8fbfc3d (make gds from a clean clone; M7 supply straps and pins; 6 threads),final: signoff 29 pass and rebuilt fail on the older committed views; clk_core 365.9 ps latest and 84.3 ps skew at slow (targets 350 and 80); drop-in joins M8 to the M7 pins,+27.3,0,+3.6,0,0 DRC,9082.6 cell,96 (make gds),route-22.rst
route-23,a60a110 (make gds from a clean clone; M6 supply pins; 6 threads),final: clk_core 345.7 ps latest and 61.6 ps skew at slow,+25.1,0,+6.9,0,0 DRC,8996.2 cell,96 (make gds),route-22.rst
release-2,ccad563 (make signoff in route-23's build folder by hash; signoff run --release; 6 threads),views rebuilt; SIGNOFF PASS (30 checks with rebuilt); --release: SIGNOFF PASS; own checks pass but the skew schedule at the fast corner and the drop-in top's supply join,+25.1,0,+6.9,0,0 DRC,8996.2 cell,about 90,release-2.rst
drop-in-2,working tree after ccad563 (scripts/drop_in.tcl that routes the top after a failed supply join; route-23's and route-22's views; 4 threads),route-23: clk_core and rst_core_n routed with no marker and the supply join failed (PDN-0006); route-22: pass with 6516 and 6489 V7 cuts,n/a,n/a,n/a,n/a,0 router markers at the top,n/a,4,release-2.rst
tree-exp-3,working tree after 062881b (four tree-stage tries on route-23's placed database: split early macro branch; legs of 50 um; legs of 40 um with group-net repeaters and a gate limit; legs of 50 um with the gate limit; tree-estimate at slow and fast; 4 and 3 threads),tree stage: fast-corner macro pins later than -40 ps 6 -> 5 / 2 / n.e. / 0; latest register 351.0 -> 367.8 / 358.0 / 358.4 / 351.5 ps and earliest 305.5 -> 287.7 ps in the last at slow on global-route parasitics; none kept,n/a,n/a,n/a,n/a,not routed,n/a,about 12 a tree and 5 an estimate,tree-exp-3.rst
route-24,8c89a35 then e5b55d5 and 3c09c04 (route-23's build folder; M7 straps and supply pins added at global route; 6 threads),detailed route clean; ECO route stopped at 6710 markers twice (DRT-1231 at u_resequencer.u_sender.send_state[0]/SE); clk_core before the ECO 358.4 ps latest and 78.4 ps skew at slow on sign-off's parasitics (route-23: 345.6 and 64.1),+41.0 (global route),0,n/a,0,6710 ECO markers,n/a,about 110 over two ECO tries,route-24.rst
mutants-4,a5b30f3 (make -j4 formal; 4 processes),mutant 0 proved equivalent in its context: tx_stray (56 induction tasks on a writer contract) and sender_frames (the sender keeps the contract) and rx_relock (130 receive cycles down); make formal 6 of 6 pass with every control failing,n/a,n/a,n/a,n/a,n/a,n/a,13 for make -j4 formal plus about 140 for writing the claims,mutants-4.rst
release-3,1a9c1c3 (make signoff from a clean clone in a copy of route-23's build folder by hash; signoff run --release; 6 threads),views rebuilt; SIGNOFF PASS (30 checks with rebuilt); --release: SIGNOFF PASS; own checks pass but the skew schedule at the fast corner and the drop-in top's supply join; six proof files pass,+25.1,0,+6.9,0,0 DRC,8996.2 cell,76,release-3.rst
credit-loop-1,route-23's final database on branch credit-loop (no build; 1 thread),schedule table and loop stages on sign-off's SS and FF parasitics; INVx1 resize trial in the session,+25.1,0,+6.9,n/a,n/a,n/a,about 30,credit-loop-1.rst
rebuild-1,db220a5 twice from empty build folders (b1 and b2; make gds; 6 threads) against route-23; then flow/eco_rounds.sh at 4eae2c4 on b2,every stage of b1 equals route-23 (netlist equal; GDS equal with dates fixed); b2 equal through detailed route; ECO rounds with sizing: done after one round,+28.5,0,+6.8,0,0,n/a,87 to the GDS plus 30 for the rounds,rebuild-1.rst
views-4,1f1563d (make views RUN=route-23 and make views-check in a copy of route-23's build folder; 2 threads),shift views of route-23 with the gated registers clocked: 141 ports gain arcs (the nine scan ports and 132 usb_cmd inputs); every port and clock within 5 ps in both modes and corners; func views unchanged; drop-in fails on the supply join (PDN-0006),n/a,n/a,n/a,n/a,0 router markers at the top,n/a,32 plus 17,views-4.rst
supply-1,5434c1b (make groute from route-23's floorplan databases by hash; M7 supply pins over the macros built before placement; 3 threads),tree stage on global-route parasitics: clk_core 303.9 / 335.7 / 358.0 ps at slow and 291.5 ps latest at fast (route-23: 305.5 / 330.9 / 351.0 and 277.4); south-east macro group up to 100 ps late of its offset; with trunk stages of 92 um 289.3 / 327.6 / 351.6 ps at slow and 262.7 ps latest at fast; global route stopped in its hold repair; drop 2.04% VDD and 2.10% VSS at the M7 pins (sign-off's script by hand on the placed database); drop-in pass,+39.7 (global route before hold repair),0,-112.7 (global route before repair),0,not routed,n/a,about 60 to the stop plus 15 of checks,supply-1.rst
tree-exp-4,d4fce3f and 15a2b74 (route-23's placed database; five tree-stage tries and make groute; tree-estimate at slow and fast; 3 threads),tree stage at slow on global-route parasitics: latest core register 351.0 -> 335.2 ps in try 3 and 341.1 ps in the make groute build; mean 330.9 -> 310.5 / 308.5 ps; spread 45.6 -> 46.6 / 54.4 ps; fast latest 277.4 -> 246.3 ps (try 3); global route clean,+40.6 (global route),0,+10.0,0,not routed,n/a,about 11 a tree and 4 an estimate,tree-exp-4.rst
release-4,5bd0498 twice from empty build folders (a1 and a2; make gds; 6 threads); views at 55c1a7d; make signoff at 55c1a7d in a1; signoff run --release at 55c1a7d in a2,every stage of a1 equals a2 (GDS e0351ae6); SIGNOFF PASS 30 checks with rebuilt; --release SIGNOFF PASS; own checks fail: clock report (clk_core 362.3 ps and 82.4 ps skew at slow; schedule 4 slow / 21 fast) and schedule table and drop-in supply join,+26.3,0,+5.1,0,0 DRC,9063.4 cell,105 to the GDS plus 60 for make signoff,release-4.rst
supply-2,runs/supply-1.patch on 0ba3715 (make gds from an empty build folder; 4 threads),global route +40.8 / +10.0 and no overflow; clk_core before the ECO 337.7 ps and 67.0 ps skew at slow on sign-off's parasitics; ECO stopped once on DRT-1231 and its retry was not finished,+40.8 (global route),0,+10.0 (global route),0,n/a,n/a,about 150 and not finished,supply-2.rst
tree-exp-5,2bbd7dc fbb9e3c f1d27b6 (flow/cts.tcl alone on supply-2's and c2's placed database; five trees; tree-estimate at slow and fast; 4 and 6 threads),tree stage at slow on global-route parasitics: latest core register 351.6 (supply-2) -> 362.5 (legs of 50 um) / 369.2 (gates at the leaf level) / 348.2 (with legs of 80 um) / 373.5 (c2's own build) / 339.1 (leaf drivers with three loads to spare); fast-corner macro misses 10 -> 9 / 13 / 5 / 9 / 9,n/a,n/a,n/a,n/a,not routed,n/a,about 10 a tree and 5 an estimate,tree-exp-5.rst
release-5,f1d27b6 from an empty build folder (c4; make gds; 6 threads); views at 1e57cb0 and c5fd610; make signoff at c5fd610; signoff run --release at c5fd610 (c5); tree stage repeated by make (rp),SIGNOFF FAIL 28 checks pass (clocks: one clock pin at 68.0 ps of slew at TT; record: excepted endpoints); clk_core 336.5 ps and 75.1 ps skew (slow) and 240.3 / 49.7 ps (fast); drop-in supply join passes; IR 1.92% / 1.95% at the M7 pins; schedule 8 slow / 11 fast macro misses,+26.0,0,+3.3,0,0 DRC,8882.2 cell,81 to the GDS plus 75 for make signoff,release-5.rst
eco-gates-1,31f9165 (c5fd610 with runs/eco-gates-1.patch; make gds THREADS=6 on a copy of release-5's build folder so that only the ECO ran again; signoff run --only clocks and slack and electrical),ECO round 1: 59 registers on gates of their own and hold -30.8 ps at FF; round 2: 136 hold buffers and the check passed at 3 ps; clocks 19 of 19 with the worst clock-pin slew 45.8 ps at TT (68.0 in release-5); clock report clk_core 350.0 ps and 88.6 ps skew at slow (credit loop registers up to 61.4 ps late); no full sign-off,+25.3,0,+7.2,0,0 router markers,n/a,about 50 for the ECO plus 11 for the checks,eco-gates-1.rst
sched-branch,f1e7a4e with runs/sched-branch-1.patch / -2.patch / -3.patch (make gds THREADS=6 on copies of release-5's build folder; stopped after the tree stage),tree stage at slow on global-route parasitics: far macro pins against the register mean bank 3 low -45.0 (baseline vb) -> -40.0 / +16.6 / -34.4; each start left the far pins later; none routed,n/a,n/a,n/a,n/a,not routed,n/a,about 15 a trial,sched-branch.rst
release-6,7804295 twice (vb: a copy of release-5's folder from the tree stage on; r6b: a clean clone with an empty build folder; make gds THREADS=6); views and record at e808e41; signoff run --record in vb,SIGNOFF PASS 29 checks (record not applicable); every stage of vb equals r6b's (GDS df375085); ECO 2 rounds (157 router markers after round 1's DRT-1231 retry cleared by round 2); clk_core 331.4 ps and 70.4 ps skew (slow) and 235.7 / 45.7 ps (fast); worst clock-pin slew 46.0 ps at TT; schedule 8 slow / 12 fast macro misses,+26.4,0,+8.0,0,0 router markers,8880.2 cell,about 145 to the GDS in r6b (ECO 86 min) plus 25 for the views and 26 for signoff,release-6.rst
sched-eco-1,b8bedce (build vc: a copy of release-6's folder; make signoff THREADS=6 from the ECO; stopped in round 2),ECO round 1 with far taps taken out and 4 entry gates a level higher: 7 of 8 far macro pins at 74 to 140 ps of clock-pin slew at TT and hold -27.0 ps at FF (286 endpoints); crossbar 0 / 0 registers outside 15 ps (72 / 16 in release-6); credit loop 122 / 84 (60 / 9); not kept,+24.8 (round 1),n/a,-27.0,0,0 router markers,n/a,about 30 for round 1,sched-eco-1.rst
release-7,f93b532 twice (r7: a clean clone with an empty build folder moved from 6616b82 before its ECO; vc: a copy of release-6's folder from the ECO on; make signoff THREADS=6); views at d865681; record at 89ca9db; signoff run --record in r7,SIGNOFF PASS 29 checks (record not applicable); every stage of r7 equals vc's (GDS 1031f622); ECO 2 rounds with the schedule step in round 1 (8 far taps a level higher; 7 crossbar leaves delayed); clk_core 332.7 ps and 72.3 ps skew (slow) and 236.8 / 48.4 ps (fast); schedule 1 slow / 11 fast macro misses; schedule table 6 group-corner misses (crossbar 0; credit loop 61 / 11),+28.2,0,+8.0,0,0 router markers,8844.2 cell,ECO 42 min; views 17 min,release-7.rst
sched-eco-2,ca22f8b (build vx: a copy of build r7's folder; make signoff THREADS=6 from the ECO; stopped in round 2),ECO round 1 with 8 far taps sized to BUFx12f and lifted; an SLVT BUFx3 ahead of the USB ingress high write clock's tap; 13 entry gates sized to ICGx6p67DC and 3 feeds: macro pins outside 15 ps 0 slow / 7 fast (release-7 1 / 11); credit loop 40 / 7 registers with the latest at +28.5 ps (release-7 61 / 11 and +25.1); a rerouted level-5 clock net put 17 um on M2 and 17 on M3; schedule table 4 group-corner misses; sizing and feeds of late drivers not kept,+17.9 (round 1),n/a,-2.5,0,0 router markers,n/a,about 30 for round 1,sched-eco-2.rst
release-7-s8,89ca9db (build s8: a clean clone with an empty build folder; make signoff THREADS=6 as one command),every stage equal to build r7's (GDS 1031f622) and its views byte for byte; SIGNOFF PASS 30 checks (record 16/16 and rebuilt 17/17); own checks as r7 (clock report and schedule table fail on the schedule; cell mix; 16 chains; four-state; six proofs; views check; drop-in pass),+28.2,0,+8.0,0,0 router markers,8844.2 cell,157 in all (detailed route stage 25; ECO 38),release-7.rst
release-8,6faf96d on release-7's detailed route (build v8: a copy of build r7's folder; make gds and make views THREADS=6); views at c63ea57; record at e53c8d4; make signoff THREADS=6 at e53c8d4 in v8,SIGNOFF PASS 30 checks (record 16/16 and rebuilt 17/17); ECO 2 rounds with 8 far taps sized to BUFx12f and lifted; 5 trimmed pins sized; an SLVT BUFx3 ahead of the USB ingress high write clock; clk_core 336.5 ps and 76.2 ps skew (slow) and 240.2 / 51.8 ps (fast); schedule 0 slow / 6 fast macro misses; schedule table 4 group-corner misses (credit loop 71 / 9),+23.7,0,+8.0,0,0 router markers,8834.9 cell,ECO 38 min; views about 17 min,release-8.rst
clock-keep-1,c63ea57 with runs/clock-keep-1.patch (build v9: a copy of build r7's folder; make final THREADS=6 from the ECO; stopped in round 2),ECO round 1 keeping the wires of the clock nets of the cells beside changed cells (25 of 359 such nets spared): credit loop 59 / 9 registers outside 15 ps with the latest at +28.1 ps and macro pins 0 / 6 - the same as release-8's round 1; not kept,+26.7 (round 1),n/a,-2.5,0,0 router markers,n/a,about 20 for round 1,release-8.rst
branch-wire-1,e53c8d4 with runs/branch-wire-1.tcl on a copy of release-8's last ECO round before fill (scratch builds vw and vw2; 4 threads),the early branch's 12 nets routed again: with the clock layers at M6-M7 they kept their layers (not extracted); at 0.16 um on M6 and M7 the far pins came 15 to 20 ps later (macro pins outside 15 ps 6 slow / 12 fast against 0 / 6) and hold failed by 10.5 ps at bank pair 7; not kept,+23.7 (wide),n/a,-10.5 (wide),n/a,0 router markers (both),n/a,about 30 a variant,branch-wire-1.rst
tree-spare-1,e53c8d4 with runs/tree-spare-1.patch (build vt: a copy of release-8's folder; make route THREADS=6 from the tree stage),leaf drivers planned with 5 loads to spare: 63 drivers against 49 and none over capacity; before the ECO the credit loop had 128 / 48 registers outside 15 ps (release-8's detailed route 65 / 7) and clk_core 323.5 ps latest with 66.4 ps of skew (309.6 / 49.2); not kept,+9.2 (detailed route),n/a,-19.5 (detailed route),n/a,n/a,n/a,about 60,tree-spare-1.rst
release-8-s9,e53c8d4 (build s9: a clean clone with an empty build folder; make signoff THREADS=6 as one command),every stage equal to build v8's (GDS 9ae0de65) and its 17 committed views byte for byte; SIGNOFF PASS 30 checks (record 16/16 and rebuilt 17/17); own checks as v8 (clock report at the fast corner and schedule table fail on the schedule; cell mix; 16 chains; four-state; six proofs; views check; drop-in pass),+23.7,0,+8.0,0,0 router markers,8834.9 cell,218 in all (detailed route stage 30; ECO 51; shared with trial runs),release-8.rst
release-9,f8c4304 on release-8's detailed route (build v10: a copy of build v8's folder; make gds THREADS=6); views at b2d4fb3; record at 06e1d12; make signoff THREADS=6 at 06e1d12 in v10; v10b (a copy of build s9's folder) equal at every stage and --release at 06e1d12,SIGNOFF PASS 30 checks (record 16/16 and rebuilt 17/17) in v10 and with --release in v10b; the far sinks of gated leaves on gate clones instead of a split buffer; clk_core 313.0 ps and 52.7 ps skew (slow) and 230.8 / 42.4 ps (fast); schedule 0 slow / 6 fast macro misses; schedule table 4 group-corner misses (credit loop 72 / 9),+27.1,0,+8.1,0,0 router markers,8834.8 cell,ECO 53 min beside other runs; views about 20 min,release-9.rst
release-9-s10,06e1d12 (build s10: a clean clone with an empty build folder on a newly set up machine; make signoff THREADS=6 as one command),every stage equal to the fingerprints recorded for v10 (GDS 80c4debc); SIGNOFF PASS 30 checks (record 16/16 and rebuilt 17/17); own checks as v10 (clock report at the fast corner and schedule table fail on the schedule; cell mix; 16 chains; four-state; six proofs; views check; drop-in pass),+27.1,0,+8.1,0,0 router markers,8834.8 cell,203 in all (shared with other runs),release-9.rst
release-10,4ddf0d4 / f4942a7 (build b1: a clean clone with an empty build folder; make gds THREADS=6 and make views; the mended RTL laid out from synthesis); record run at 8b82acc,SIGNOFF FAIL on the die area alone (44232 um2 against 43126; 28 checks passed); clk_core 314.9 ps and 49.7 ps skew (slow) and 227.1 / 35.9 ps (fast); schedule 0 slow / 8 fast macro misses; schedule table 6 group-corner misses (credit loop 100 / 14; crossbar 19 / 1); hold cells 3.51%,+28.6,0,+6.8,0,0 router markers,9414.8 cell,192 to the views (ECO 96 in two rounds; shared with other runs),release-10.rst
die-cap-1,c3b6006 with runs/die-cap-1.patch (build t1: a clean clone with release-10's synthesized database; make place and make groute THREADS=6),the outline held at 169.56 x 254.34 um (54.3% starting utilization): setup -8.6 ps at placement (release-10 +14.5) +32.2 ps after the tree repair (+27.2) and +40.8 ps at global route (+40.1) with no overflow (usage 28.7% against 27.7%); not routed; not in the flow,+40.8 (global route),n/a,+10.0 (global route),0,n/a,n/a,about 42,die-cap-1.rst
release-11,023cf33 (build b2: a clean clone with an empty build folder; make gds THREADS=6 and make views; build t1: trial die-cap-1's folder with the same stage inputs); views at 41ef11b; record at 41ef11b in t1,SIGNOFF PASS 29 checks (record n/a) with the die at 169.56 x 254.34 um; at 08b47cc --release in t1 and make signoff THREADS=6 in b2 SIGNOFF PASS 30 checks (record 16/16 and rebuilt 17/17); b2 and t1 equal at every stage (GDS 4bf02513) and in their views; clk_core 379.8 ps and 113.3 ps skew (slow; four registers behind two ECO slew buffers) and 265.7 / 71.3 ps (fast); schedule 3 slow / 4 fast macro misses; schedule table 7 group-corner misses (credit loop 63 / 8; crossbar 15 / 20); hold cells 3.36%,+22.4,0,+4.2,0,0 router markers,9430.1 cell,233 to the views in b2 (ECO 114 in two rounds; shared with t1 and CI),release-11.rst
late-gates-1,a80b83e with runs/late-gates-1.patch (a copy of build b2's folder; make eco THREADS=6; stopped in round 2),ECO round 1 with gate clones for late gated registers and a guard on the macro estimates: credit loop 72 / 0 up to +23.9 ps (release-12 round 1: 62 / 6 up to +29.1); bank 6 high's clock 60.8 ps late and hold -28.1 ps on its inputs; 4 clone test-enable pins over the slew limit; 6 group-corner misses; not in the flow,n/a (round 1),n/a,-28.1 (round 1),n/a,n/a,n/a,about 75 to round 1's check,late-gates-1.rst
release-12,a80b83e (build e1: a copy of release-11's build b2; make eco final gds THREADS=6 from release-11's detailed route; build e1b: the same at 62604c6); views at f865516; record (--only placement routing power slack sdc constrained exceptions) at f865516 in e1,SIGNOFF PASS 30 checks (record 16/16 and rebuilt 17/17) in --release at 28d2b5b in e1; e1 and e1b equal at every stage (GDS ea019d42); clk_core 322.1 ps and 55.4 ps skew (slow) and 235.6 / 41.0 ps (fast); schedule 2 slow / 4 fast macro misses; schedule table 7 group-corner misses (credit loop 61 / 6 up to +29.1 ps; crossbar 15 / 20); hold cells 3.35%,+26.7,0,+8.0,0,0 router markers,9429.0 cell,123 for the ECO and later stages to the GDS (ECO 122 in three rounds; beside e1b) and 23 for the views,release-12.rst
trim-1,c098512 with runs/trim-1.patch (a copy of build e1; make trim final gds THREADS=6; stopped in round 2),schedule trim round 1 with 6 named clock edits after the ECO: read clock -4.5 / +7.9 ps (release-12: -18.7 / -0.4); bank 6 low +25.9 / +45.5 ps; crossbar 12 / 15 up to +19.0 ps; credit loop 89 / 25 up to +23.4 ps; 6 group-corner misses; not in the flow,+18.0 (round 1),n/a,-14.9 (round 1),n/a,0 router markers,n/a,about 27 to round 1's check,trim-1.rst
trim-2,the commit that adds runs/trim-2.rst with runs/trim-2.patch (a copy of trim-1's build; trim round 1 alone; THREADS 6),trim-1's 6 clock edits with the trunk rule taken off the clock nets routed again: read clock -5.1 / +7.4 ps; bank 7 +16.2 / +17.0 ps (slow); crossbar 17 / 19 up to +20.4 ps; credit loop 130 / 59 up to +23.0 ps (clkbuf_top_2_8's registers 8 ps later); 6 group-corner misses; not in the flow,+22.0 (round 1),n/a,-11.8 (round 1),n/a,0 router markers,n/a,about 30 to round 1's check,trim-2.rst
trim-3,the commit that adds runs/trim-2.rst with runs/trim-3.patch (a copy of trim-1's build; trim round 1 alone; THREADS 6),trim-2's edits with bank 6 low on the new macro leg too: bank 6 low +20.4 ps and bank 7 +28.3 / +29.8 ps (slow); bank 3 low -16.3 ps; crossbar 17 / 19; credit loop 130 / 58; not in the flow,+22.0 (round 1),n/a,-19.1 (round 1),n/a,0 router markers,n/a,about 30 to round 1's check,trim-2.rst
trim-4,the commit that adds runs/trim-2.rst with runs/trim-4.patch (a copy of trim-1's build; trim round 1 alone; THREADS 6),three dummy loads off; crossbar leaves 121 and 124 to clkbuf_5_28_0; bank 3 low on a BUFx12f leg of its own; read clock delay; entry 4 gate clone: crossbar 0 / 3 up to +17.2 ps; credit loop 70 / 0 up to +20.1 ps; bank 3 low -23.9 ps and bank 7 +22.2 / +23.7 ps (slow); 4 group-corner misses; not in the flow,+25.0 (round 1),n/a,-11.9 (round 1),n/a,0 router markers,n/a,about 30 to round 1's check,trim-2.rst
release-13,b28f7d7 (build g1: a copy of release-12's build e1; make trim final gds THREADS=6 from release-12's ECO result; build g1b: the same); views at b28f7d7 (committed at bc75227); record (--only placement routing power slack sdc constrained exceptions) at b28f7d7 in g1,SIGNOFF PASS 30 checks (record 16/16 and rebuilt 17/17) in --release at 1afc41b in g1; g1 and g1b equal at every stage (GDS 1d60f12b); clk_core 322.1 ps and 55.4 ps skew (slow) and 235.6 / 41.0 ps (fast); schedule 1 slow / 4 fast macro misses; schedule table 5 group-corner misses (crossbar 1 / 3 up to +17.5 ps; credit loop 70 / 0 up to +20.1 ps); hold cells 3.39%,+25.0,0,+8.1,0,0 router markers,9431.3 cell,44 for the trim (two rounds) and 1 for the final and GDS; views about 23,release-13.rst
trim-5,the commit that adds runs/trim-5.rst with runs/trim-5.patch (trial trim-4's build folder; trim round 1 alone; THREADS 6),release-13's trim with crossbar leaves 204 and 205 moved to clkbuf_driver_12: crossbar 6 / 5 up to +21.9 ps (release-13: 1 / 3 up to +17.5); clkbuf_driver_12's leaves about 7 ps later; not in the flow,+25.0 (round 1),n/a,-11.9 (round 1),n/a,0 router markers,n/a,about 30 to round 1's check,trim-5.rst
trim-6,86ae869 with runs/trim-6.patch (a copy of build g1; make trim final gds THREADS=6),crossbar bits 116 99 107 111 to leaf 206 and a 3.7 fF load on clk_core_regs: crossbar 0 / 0 up to +14.2 ps; register mean 11.8 ps later (slow); 7 / 4 macro pins (7 early at the slow corner); credit loop 70 / 0 up to +20.1 ps; 6 group-corner misses; not in the flow,+23.9,n/a,+8.2,n/a,0 router markers,n/a,40 for the trim (two rounds),trim-6.rst
trim-7,86ae869 with runs/trim-7.patch (a copy of build g1; make trim final gds THREADS=6),as trim-6 with a 4.9 fF load: crossbar 0 / 0 up to +14.3 ps; register mean 13.7 ps later (slow); 12 / 4 macro pins (12 early at the slow corner); credit loop 70 / 0; 6 group-corner misses; not in the flow,+23.9,n/a,+8.2,n/a,0 router markers,n/a,40 for the trim (two rounds),trim-6.rst
release-14,1641c94 (build g2: a copy of release-13's build g1; make trim final gds THREADS=6 from release-12's ECO result; build g2b: the same); views at 1641c94 (committed at bbb5969); record (--only placement routing power slack sdc constrained exceptions) at 1641c94 in g2 (committed at 4433ad0),SIGNOFF PASS 30 checks (record 16/16 and rebuilt 17/17) in --release at 4433ad0 in g2; g2 and g2b equal in the trim and the GDS (601e2d02); clk_core 322.1 ps and 55.4 ps skew (slow) and 235.6 / 41.0 ps (fast); schedule 1 slow / 4 fast macro misses; schedule table 3 group-corner misses (crossbar 0 / 0 up to +14.3 ps; credit loop 70 / 0 up to +20.1 ps); hold cells 3.39%,+25.0,0,+8.1,0,0 router markers,9431.6 cell,64 for the trim (two rounds) and 1 for the final and GDS; views about 34,release-14.rst
