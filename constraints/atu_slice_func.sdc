# atu_slice, functional mode

# core clock
create_clock -name core_clk -period 943 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# long-life grade
source [file join [file dirname [info script]] long_life.sdc]

# scan enable
# Held low for functional timing. The flow leaves it free (::scan_en_free) so that shift paths get hold repair.
if {![info exists ::scan_en_free]} {
  set_case_analysis 0 [get_ports scan_en]
}

# slice budgets
# These follow from the top's budgets and the floorplan. At SS with the grade, a BUFx4 stage takes
# about 60 ps and a flop's clock to output about 70 ps.
# Requests keep the top's 380 ps and add the top's port buffer in the 6 um strip, so the inputs get
# 440 ps and rq_ready 450 ps.
# Translated requests cross the top's 78 um column on M6 to its port buffer, which adds 80 ps to the
# top's 470 ps.
# The wk_, fl_ and cfg_ ports meet top registers just east of the slice. The fill and register buses
# are shared along up to 250 um of the column, so each way gets 250 ps.
# rst_n comes from the top's reset flop for this slice, placed beside the pin, through one inverter. At SS
# that flop has been clocked after the slice's registers, and the pin settled up to 257 ps after their
# mean arrival (270 ps with margin). At FF the top's registers that launch into the slice (the reset
# flop, the walker's wk_ready, the fill and register buses) have been clocked up to 80 ps before the
# slice's registers, with 20 ps or more of clock to output, and scan links come from the top's flops
# and the other slices' chains. Their early budgets are therefore below 0 ps: -30 ps for rst_n, wk_ready
# and scan_in, -60 ps for the fill and register buses. The requests come from the top's input ports
# through its port buffers, up to about 10 ps before the slice's mean arrival at FF, and get -20 ps.
# The requests' registers stand at the far end of the slice's tree, so the window between the early
# and the late budget is narrowest there: at -70 ps on every input, the slice's hold repair stopped
# 56 ps short on rq_data, where a further delay cell would have broken setup at SS. Flat timing of the
# top with the slices shows the earliest change at each pin against these budgets (the run records).
# Outputs that drive the top's long wires see about 80 um of wire before its first buffer (15 fF).

# drivers and loads
# Timing views leave the clock port undriven (::timing_views), because write_timing_model would add the
# driver's delay to every arc.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
if {![info exists ::timing_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports core_clk]
}
set_load 10 [get_ports {rq_ready scan_out*}]
set_load 15 [get_ports {tr_valid tr_data* wk_valid wk_vpn* wk_slot* cfg_done cfg_status* cfg_rdata*}]

# Port delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# requests, west edge
set_input_delay -max 440 {*}$core [get_ports {rq_valid rq_data*}]
set_input_delay -min -20 {*}$core [get_ports {rq_valid rq_data*}]
set_output_delay -max 450 {*}$core [get_ports rq_ready]
set_output_delay -min 0 {*}$core [get_ports rq_ready]

# translated requests, east edge
set_output_delay -max 550 {*}$core [get_ports {tr_valid tr_data*}]
set_output_delay -min 0 {*}$core [get_ports {tr_valid tr_data*}]

# walks, fills and register access, east edge
set_input_delay -max 250 {*}$core [get_ports {wk_ready fl_* cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set_input_delay -min -30 {*}$core [get_ports wk_ready]
set_input_delay -min -60 {*}$core [get_ports {fl_* cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set_output_delay -max 250 {*}$core [get_ports {wk_valid wk_vpn* wk_slot* cfg_done cfg_status* cfg_rdata*}]
set_output_delay -min 0 {*}$core [get_ports {wk_valid wk_vpn* wk_slot* cfg_done cfg_status* cfg_rdata*}]

# reset
set_input_delay -max 270 {*}$core [get_ports rst_n]
set_input_delay -min -30 {*}$core [get_ports rst_n]

# scan chains, quiet in this mode
set_input_delay -max 377 {*}$core [get_ports scan_in*]
set_input_delay -min -30 {*}$core [get_ports scan_in*]
set_output_delay -max 377 {*}$core [get_ports scan_out*]
set_output_delay -min 0 {*}$core [get_ports scan_out*]
if {[info exists ::scan_en_free]} {
  set_input_delay -max 377 {*}$core [get_ports scan_en]
  set_input_delay -min -30 {*}$core [get_ports scan_en]
  # The enable changes only between shift cycles of 10 ns, so its tree gets ten core cycles here.
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  set_multicycle_path -hold 9 -from [get_ports scan_en]
}
