name,figure,value
nantucket,bench_bytes_per_cycle,32
nantucket,bench_latency_cycles,12
nantucket,bench_latency_spread_cycles,0
nantucket,cell_area_um2,8789.2
nantucket,core_area_um2,46214.1
nantucket,die_area_um2,48202.8
nantucket,excepted_endpoints,1762
nantucket,exceptions,18
nantucket,hold_slack_ns,0.007792
nantucket,max_delays_ns,11
nantucket,period_ns,1
nantucket,power_mw,113.792
nantucket,setup_slack_ns,0.034384
nantucket,synth_cells,49613
nantucket,timed_endpoints,39980
nantucket,wire_length_um,653537
nantucket_b,bench_bytes_per_cycle,32
nantucket_b,bench_latency_cycles,12
nantucket_b,bench_latency_spread_cycles,0
nantucket_b,cell_area_um2,8653.92
nantucket_b,core_area_um2,43341.1
nantucket_b,die_area_um2,45289
nantucket_b,excepted_endpoints,1762
nantucket_b,exceptions,18
nantucket_b,hold_slack_ns,0.007133
nantucket_b,max_delays_ns,11
nantucket_b,period_ns,1
nantucket_b,power_mw,113.492
nantucket_b,setup_slack_ns,0.004894
nantucket_b,synth_cells,49613
nantucket_b,timed_endpoints,39980
nantucket_b,wire_length_um,650190
