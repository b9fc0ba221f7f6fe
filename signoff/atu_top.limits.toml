# Rowlock-ATU top level with four slices: the specification's limits

kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.2
clock_slew_ps = 50

[timing]
max_slew_ns = 0.080
max_delay_ns = 0.943

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# requests, west edge
[[timing.port]]
name = "rq_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# translated requests, east edge
[[timing.port]]
name = "tr_*"
modes = ["func"]
output_ns = [0.0, 0.470]

# neighbor bus, north in and south out
[[timing.port]]
name = "nb_in_*"
modes = ["func"]
input_ns = [0.0, 0.425]

[[timing.port]]
name = "nb_out_*"
modes = ["func"]
output_ns = [0.0, 0.425]

# register ring, south edge
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 2.0]

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# drivers and loads, every port and mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeram7_256x256 = 10.0

[[goal]]
figure = "bench_translations_per_cycle"
min = 4.0

[[goal]]
figure = "bench_hit_latency_cycles"
max = 6

# outline at RTL freeze: four slices, channels and the walker column at 1.5:1
[[goal]]
figure = "die_area_um2"
max = 87000
