# own_partial_top, a 1 ns clock with the long-life derates
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

set_timing_derate -late -cell_delay 1.11
set_timing_derate -late -net_delay 1.11
set_timing_derate -early -data -cell_delay 0.95
set_timing_derate -early -data -net_delay 0.95
set_timing_derate -early -clock -cell_delay 0.89
set_timing_derate -early -clock -net_delay 0.89

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 1 [all_outputs]
set_input_delay 100 -clock clk [get_ports in]
set_output_delay 100 -clock clk [get_ports out]
