name,figure,value
brume,bench_port_bits_per_cycle,16.001
brume,bench_traffic_end_ns,225792
brume,bench_traffic_start_ns,2603.6
brume,bench_verdict_cycles,17
brume,cell_area_um2,1.02198e+06
brume,core_area_um2,3.02921e+06
brume,die_area_um2,3.16037e+06
brume,excepted_endpoints,11034
brume,exceptions,30
brume,hold_slack_ns,0.066461
brume,max_delays_ns,8.333
brume,period_ns,8.333
brume,power_mw,89.0417
brume,setup_slack_ns,0.147855
brume,synth_cells,114714
brume,timed_endpoints,36469
brume,wire_length_um,4.3408e+06
