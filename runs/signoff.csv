name,figure,value
nantucket,bench_bytes_per_cycle,32
nantucket,bench_latency_cycles,12
nantucket,bench_latency_spread_cycles,0
nantucket,cell_area_um2,8933.57
nantucket,core_area_um2,46214.1
nantucket,die_area_um2,48202.8
nantucket,excepted_endpoints,1758
nantucket,exceptions,18
nantucket,hold_slack_ns,0.003114
nantucket,max_delays_ns,11
nantucket,period_ns,1
nantucket,power_mw,113.905
nantucket,setup_slack_ns,0.019522
nantucket,synth_cells,50533
nantucket,timed_endpoints,39982
nantucket,wire_length_um,682164
