# Nantucket-CMP revision A: the specification's targets
kind = "block"
kit = "asap7"

# about 50,000 placed cells planned; a ceiling of twice that
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power at full rate, added to each instance
[power.macro_mw]
fakeram_256x128 = 5.0
fakeram_256x64 = 3.0
fakeram7_256x32 = 2.0

# core clock and ring clock in the functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# scan shift at 100 MHz on every clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# west: page mover abuts
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# east: page packer across a channel
[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# north: register ring
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6.0

# south: scan ports while the design runs functionally
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# every port during scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# clocks, resets and test controls
[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# throughput and latency from the bench
[[goal]]
figure = "bench_bytes_per_cycle"
min = 32.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 16

[[goal]]
figure = "bench_max_latency_spread_cycles"
max = 0

# outline at RTL freeze: die 308.34 x 156.33 um, core 304.02 x 152.01 um, 51.67% routed utilization
[[goal]]
figure = "die_area_um2"
min = 48180
max = 48225
