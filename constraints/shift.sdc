# Nantucket-CMP scan shift mode (times in ps, loads in fF)

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The fakeram views are typical only, so the macros get twice the derate
set macros [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros

# Test controls
# Shift mode: every flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# Shift mode: resets bypass their synchronizers and macro writes are blocked
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports in_tready]
set_load 10 [get_ports {out_tdata* out_tkeep* out_tuser* out_tvalid out_tlast}]
set_load 6 [get_ports {ring_out_valid ring_out_frame*}]
set_load 4 [get_ports scan_out*]

# Budgets count from the mean clock arrival at the registers once the tree is built
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# West: page mover
set west_inputs [get_ports {in_tdata* in_tvalid in_tlast}]
set_input_delay {*}$core -max 4000 $west_inputs
set_input_delay {*}$core -min 0 $west_inputs
set_output_delay {*}$core -max 4000 [get_ports in_tready]
set_output_delay {*}$core -min 0 [get_ports in_tready]

# East: page packer
set east_outputs [get_ports {out_tdata* out_tkeep* out_tuser* out_tvalid out_tlast}]
set_input_delay {*}$core -max 4000 [get_ports out_tready]
set_input_delay {*}$core -min 0 [get_ports out_tready]
set_output_delay {*}$core -max 4000 $east_outputs
set_output_delay {*}$core -min 0 $east_outputs

# North: register ring
set_input_delay {*}$ring -max 4000 [get_ports {ring_in_valid ring_in_frame*}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_frame*}]
set_output_delay {*}$ring -max 4000 [get_ports {ring_out_valid ring_out_frame*}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_frame*}]

# South: scan ports, chain 15 in the ring domain
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 4000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 4000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$ring -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[15]}]

# South: resets
# The tester holds both resets inactive while it shifts, so in this mode they are constants and
# no recovery or removal check belongs to it; the functional mode times their deassertion.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports ring_rst_n]

# Crossings between clk and ring_clk
# The clocks stay asynchronous while shifting, and no chain crosses between them. We bound each
# crossing to one shift cycle, which also covers a reset that test_mode passes straight to the
# other domain's synchronizer.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk] -to [get_clocks ring_clk]
# The two clocks are asynchronous, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Ring to core, bounded as above
set_max_delay -ignore_clock_latency 10000 -from [get_clocks ring_clk] -to [get_clocks clk]
# Ring to core, asynchronous as above
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
