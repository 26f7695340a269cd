name,figure,value
uasp,bench_packet_cycles,64
uasp,cell_area_um2,8834.81
uasp,core_area_um2,42214.9
uasp,die_area_um2,43125.9
uasp,excepted_endpoints,47832
uasp,exceptions,28
uasp,hold_slack_ns,0.008148
uasp,max_delays_ns,14.311
uasp,period_ns,1.111
uasp,power_mw,124.095
uasp,setup_slack_ns,0.027073
uasp,synth_cells,55555
uasp,timed_endpoints,55590
uasp,wire_length_um,719276
