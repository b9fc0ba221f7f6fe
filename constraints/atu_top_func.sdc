# atu_top, functional mode

# core clock
create_clock -name core_clk -period 943 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# ring clock
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# long-life grade
source [file join [file dirname [info script]] long_life.sdc]

# scan enable
# Held low for functional timing. The flow leaves it free (::scan_en_free) so that shift paths get hold repair.
if {![info exists ::scan_en_free]} {
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
# Timing views leave the clock ports undriven (::timing_views), because write_timing_model would add the
# driver's delay to every arc.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
if {![info exists ::timing_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk ring_clk}]
}
set_load 10 [all_outputs]

# Port delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# requests, west edge
set_input_delay -max 380 {*}$core [get_ports {rq_valid* rq_data*}]
set_input_delay -min 0 {*}$core [get_ports {rq_valid* rq_data*}]
set_output_delay -max 380 {*}$core [get_ports rq_ready*]
set_output_delay -min 0 {*}$core [get_ports rq_ready*]

# translated requests, east edge
set_output_delay -max 470 {*}$core [get_ports {tr_valid* tr_data*}]
set_output_delay -min 0 {*}$core [get_ports {tr_valid* tr_data*}]

# neighbor bus, north in and south out
set_input_delay -max 425 {*}$core [get_ports {nb_in_valid nb_in_data*}]
set_input_delay -min 0 {*}$core [get_ports {nb_in_valid nb_in_data*}]
set_output_delay -max 425 {*}$core [get_ports {nb_out_valid nb_out_data*}]
set_output_delay -min 0 {*}$core [get_ports {nb_out_valid nb_out_data*}]

# register ring, south edge
set_input_delay -max 2000 {*}$ring [get_ports {ring_in_valid ring_in_data*}]
set_input_delay -min 0 {*}$ring [get_ports {ring_in_valid ring_in_data*}]
set_output_delay -max 2000 {*}$ring [get_ports {ring_out_valid ring_out_data*}]
set_output_delay -min 0 {*}$ring [get_ports {ring_out_valid ring_out_data*}]

# scan chains, quiet in this mode
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay -max 377 {*}$core $core_scan_in
set_input_delay -min 0 {*}$core $core_scan_in
set_output_delay -max 377 {*}$core $core_scan_out
set_output_delay -min 0 {*}$core $core_scan_out
set_input_delay -max 2000 {*}$ring [get_ports {scan_in[8]}]
set_input_delay -min 0 {*}$ring [get_ports {scan_in[8]}]
set_output_delay -max 2000 {*}$ring [get_ports {scan_out[8]}]
set_output_delay -min 0 {*}$ring [get_ports {scan_out[8]}]
if {[info exists ::scan_en_free]} {
  set_input_delay -max 377 {*}$core [get_ports scan_en]
  set_input_delay -min 0 {*}$core [get_ports scan_en]
  # The enable changes only between shift cycles of 10 ns, so its tree gets ten core cycles here.
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  set_multicycle_path -hold 9 -from [get_ports scan_en]
  # Into the ring domain the crossing bound below would take the enable at one core cycle instead.
  set_max_delay -ignore_clock_latency 9430 -from [get_ports scan_en] -to [get_clocks ring_clk]
}

# asynchronous resets
# Each reset pin feeds only the first stage of a three-stage synchronizer, so its wire is bounded to one
# core cycle and has no hold check.
set_max_delay -ignore_clock_latency 943 -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# ring and core crossings
# The four-phase handshake, its held data and the core side's reset and idle level cross between
# unrelated clocks. We bound each way to one core cycle, so that the held data settles before its
# synchronized request is seen, and drop the hold check.
set_max_delay -ignore_clock_latency 943 -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 943 -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
