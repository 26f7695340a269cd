name,figure,value
uasp,bench_packet_cycles,64
uasp,cell_area_um2,8834.88
uasp,core_area_um2,42214.9
uasp,die_area_um2,43125.9
uasp,excepted_endpoints,47828
uasp,exceptions,28
uasp,hold_slack_ns,0.008009
uasp,max_delays_ns,14.311
uasp,period_ns,1.111
uasp,power_mw,124.092
uasp,setup_slack_ns,0.023724
uasp,synth_cells,55555
uasp,timed_endpoints,55587
uasp,wire_length_um,719257
