# atu_top, scan shift mode

# core clock, from the tester
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# ring clock, from the tester
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# long-life grade
source [file join [file dirname [info script]] long_life.sdc]

# scan enable
# Held high, so every flop shifts and every clock gate passes the clock.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk ring_clk}]
set_load 10 [all_outputs]

# Port delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# core ports, 40% of the period each side
set core_inputs [get_ports {rq_valid* rq_data* nb_in_valid nb_in_data* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {rq_ready* tr_valid* tr_data* nb_out_valid nb_out_data* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay -max 4000 {*}$core $core_inputs
set_input_delay -min 0 {*}$core $core_inputs
set_output_delay -max 4000 {*}$core $core_outputs
set_output_delay -min 0 {*}$core $core_outputs

# ring ports and the ring chain, 40% of the period each side
set ring_inputs [get_ports {ring_in_valid ring_in_data* scan_in[8]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data* scan_out[8]}]
set_input_delay -max 4000 {*}$ring $ring_inputs
set_input_delay -min 0 {*}$ring $ring_inputs
set_output_delay -max 4000 {*}$ring $ring_outputs
set_output_delay -min 0 {*}$ring $ring_outputs

# asynchronous resets
# Each reset pin feeds only the first stage of a three-stage synchronizer, so its wire is bounded to one
# core cycle and has no hold check.
set_max_delay -ignore_clock_latency 943 -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# ring and core crossings
# No chain crosses between the clocks, and the functional crossings keep the same bound as in
# functional mode, one core cycle each way with no hold check.
set_max_delay -ignore_clock_latency 943 -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 943 -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
