# atu_slice, the translation slice hardened once and placed four times
include = "signoff/atu_slice.limits.toml"
design = "designs/atu_slice.json"
patience = 2

[files]
synth = "build/atu_slice/1_synth.v"
odb = "build/atu_slice/6_final.odb"
gds = "build/atu_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/atu_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/atu_slice_shift.sdc"]

# port budgets, derived from the top's in the functional SDC; inputs may change before the mean arrival
# (constraints/atu_slice_func.sdc, reset)
[[timing.port]]
name = "rq_*"
modes = ["func"]
input_ns = [-0.020, 0.440]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "tr_*"
modes = ["func"]
output_ns = [0.0, 0.550]

[[timing.port]]
name = "wk_*"
modes = ["func"]
input_ns = [-0.030, 0.250]
output_ns = [0.0, 0.250]

[[timing.port]]
name = "fl_*"
modes = ["func"]
input_ns = [-0.060, 0.250]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [-0.060, 0.250]
output_ns = [0.0, 0.250]

# rst_n settles up to 257 ps after the mean arrival at SS (constraints/atu_slice_func.sdc, reset).
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [-0.030, 0.270]

# scan ports are quiet in the functional mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [-3.1, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [-0.1, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# SRAM macros, with our own simulation models
[[macro]]
name = "fakeram7_64x28"
model = ["rtl/lib/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/lib/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/lib/fakeregfile_32x46.sv"]

# top SRAMs, in the bench files only
[[macro]]
name = "fakeram_256x64"
model = ["rtl/lib/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/lib/fakeram7_256x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the flow after placement"

# port bits that the slice never drives or reads at its size
[[allow]]
what = "constant_output"
names = ["wk_slot[3]", "wk_slot[4]"]
reason = "slot numbers are five bits wide for up to 24 page slots, and with PAGES = 8 the upper two are 0"

[[allow]]
what = "constant_output"
names = ["cfg_status[0]"]
reason = "a slice answers OK (0) or ERROR (2); BUSY (1) comes only from the ring node"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "key-table entries and the registers that the ring writes are 28 bits wide, and the ring bus is 32"
