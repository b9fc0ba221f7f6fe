# atu_slice, scan shift mode

# core clock, from the tester
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# long-life grade
source [file join [file dirname [info script]] long_life.sdc]

# scan enable
# Held high, so every flop shifts and every clock gate passes the clock.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports core_clk]
set_load 10 [get_ports {rq_ready scan_out*}]
set_load 15 [get_ports {tr_valid tr_data* wk_valid wk_vpn* wk_slot* cfg_done cfg_status* cfg_rdata*}]

# Port delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# every port, 40% of the period each side, and inputs early by the functional mode's budgets
# (constraints/atu_slice_func.sdc, reset)
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay -max 4000 {*}$core $inputs
set_input_delay -min -20 {*}$core [get_ports {rq_valid rq_data*}]
set_input_delay -min -30 {*}$core [get_ports {rst_n wk_ready scan_in* scan_en}]
set_input_delay -min -60 {*}$core [get_ports {fl_* cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set_output_delay -max 4000 {*}$core $outputs
set_output_delay -min 0 {*}$core $outputs
