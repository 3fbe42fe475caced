# ORFS's gcd example at a period that it cannot meet, ps
current_design gcd
create_clock -name core_clock -period 220 [get_ports clk]
set_input_delay 30 -clock core_clock [all_inputs -no_clocks]
set_output_delay 30 -clock core_clock [all_outputs]
