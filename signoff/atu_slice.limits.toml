# Rowlock-ATU translation slice: the specification's limits

kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 0.8
clock_slew_ps = 50

[timing]
max_slew_ns = 0.080

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_64x28 = 1.0
macro_mw.fakeram7_128x64 = 3.0
macro_mw.fakeregfile_32x46 = 1.5

# outline at RTL freeze: the rectangle that 53% utilization gives
[[goal]]
figure = "die_area_um2"
max = 12000
