name,figure,value
uasp,bench_packet_cycles,64
uasp,cell_area_um2,9431.6
uasp,core_area_um2,42214.9
uasp,die_area_um2,43125.9
uasp,excepted_endpoints,50584
uasp,exceptions,28
uasp,hold_slack_ns,0.008131
uasp,max_delays_ns,14.311
uasp,period_ns,1.111
uasp,power_mw,125.545
uasp,setup_slack_ns,0.025037
uasp,synth_cells,59238
uasp,timed_endpoints,58996
uasp,wire_length_um,780206
