name,figure,value
brume,bench_port_bits_per_cycle,16.001
brume,bench_traffic_end_ns,225792
brume,bench_traffic_start_ns,2603.6
brume,bench_verdict_cycles,17
brume,cell_area_um2,1.02482e+06
brume,core_area_um2,3.02921e+06
brume,die_area_um2,3.16037e+06
brume,excepted_endpoints,11042
brume,exceptions,30
brume,hold_slack_ns,0.069022
brume,max_delays_ns,8.333
brume,period_ns,8.333
brume,power_mw,89.9873
brume,setup_slack_ns,0.163179
brume,synth_cells,115058
brume,timed_endpoints,36431
brume,wire_length_um,4.32333e+06
