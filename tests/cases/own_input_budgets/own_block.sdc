# own_block's own constraints for the input budget check's bad case: its input d may change no earlier
# than the mean clock arrival at its registers (0 ps), while in own_top the top's flop, clocked six delay
# cells before the block's flop, changes d far earlier.
create_clock -name clk -period 300 [get_ports clk]
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set_input_delay -max 100 {*}$core [get_ports d]
set_input_delay -min 0 {*}$core [get_ports d]
set_output_delay -max 100 {*}$core [get_ports q]
set_output_delay -min 0 {*}$core [get_ports q]
