# Flow constraints: the functional mode with scan_en and test_mode left free
set flow_test_free 1
source constraints/func.sdc

# Test controls
set_input_delay {*}$core 0 [get_ports {scan_en test_mode}]
# scan_en and test_mode hold still while the functional clocks run, and both sign-off modes
# hold them constant. The flow times them to every register within a core cycle, so that
# repair builds their trees, and leaves out their paths to the outputs.
set_false_path -from [get_ports {scan_en test_mode}] -to [all_outputs]
# Into the ring domain they count against the ring clock's cycle, as ring_rst_n does, in place
# of the core-cycle bound on data from clk to ring_clk, which they would fail by reaching the
# ring registers a core cycle after the core clock's mean arrival.
set_max_delay -ignore_clock_latency 10000 -from [get_ports {scan_en test_mode}] -to [get_clocks ring_clk]
