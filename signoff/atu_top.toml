# atu_top, with four atu_slice blocks
include = "signoff/atu_top.limits.toml"
design = "designs/atu_top.json"
patience = 4

[files]
synth = "build/atu_top/1_synth.v"
odb = "build/atu_top/6_final.odb"
gds = "build/atu_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/atu_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/atu_top_shift.sdc"]

# scan ports are quiet in the functional mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# hardened slice
[[macro]]
name = "atu_slice"
lef = "build/atu_slice/atu_slice.lef"
gds = "build/atu_slice/6_final.gds"
lib = { slow = "build/atu_slice/atu_slice_ss.lib", typical = "build/atu_slice/atu_slice_tt.lib", fast = "build/atu_slice/atu_slice_ff.lib" }

# SRAM macros, with our own simulation models
[[macro]]
name = "fakeram_256x64"
model = ["rtl/lib/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/lib/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/lib/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/lib/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/lib/fakeregfile_32x46.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the flow after placement"

# resets
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
stages = 3
reason = "outside pins, each into a three-stage synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in scan shift the reset synchronizers are chain members and the resets are held inactive"

# ring node handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request_q*"]
modes = ["func"]
stages = 3
reason = "four-phase request from the ring side, held until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_core.acknowledge_q*", "u_ring_core.idle_q*", "top_rst_n_q*"]
modes = ["func"]
stages = 3
reason = "acknowledge, idle level and registered reset of the core side, each a level held across the crossing"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.hold_write_q*", "u_ring_node.hold_address_q*", "u_ring_node.hold_data_q*"]
modes = ["func"]
reason = "the access is held while the request is high and captured by a clock gate that the synchronized request opens"

[[crossing]]
scheme = "qualified"
from = ["u_ring_core.response_status*", "u_ring_core.response_data*"]
modes = ["func"]
reason = "the answer is held while the acknowledge is high and captured by a clock gate that the synchronized acknowledge opens"

[[crossing]]
scheme = "other"
from = ["u_ring_node.request_q*", "u_ring_core.acknowledge_q*", "u_ring_core.idle_q*", "top_rst_n_q*", "u_ring_node.hold_*", "u_ring_core.response_*"]
modes = ["shift"]
reason = "in scan shift no chain crosses between the clocks and the handshake is idle"

# bump sites, each rail on a 50 um pitch, on the M9 straps under them
[power]
sources.VDD = [
  ["M9", 25.0, 25.0], ["M9", 75.0, 25.0], ["M9", 125.0, 25.0], ["M9", 175.0, 25.0], ["M9", 225.0, 25.0],
  ["M9", 25.0, 75.0], ["M9", 75.0, 75.0], ["M9", 125.0, 75.0], ["M9", 175.0, 75.0], ["M9", 225.0, 75.0],
  ["M9", 25.0, 125.0], ["M9", 75.0, 125.0], ["M9", 125.0, 125.0], ["M9", 175.0, 125.0], ["M9", 225.0, 125.0],
  ["M9", 25.0, 175.0], ["M9", 75.0, 175.0], ["M9", 125.0, 175.0], ["M9", 175.0, 175.0], ["M9", 225.0, 175.0],
  ["M9", 25.0, 225.0], ["M9", 75.0, 225.0], ["M9", 125.0, 225.0], ["M9", 175.0, 225.0], ["M9", 225.0, 225.0],
  ["M9", 25.0, 275.0], ["M9", 75.0, 275.0], ["M9", 125.0, 275.0], ["M9", 175.0, 275.0], ["M9", 225.0, 275.0],
  ["M9", 25.0, 325.0], ["M9", 75.0, 325.0], ["M9", 125.0, 325.0], ["M9", 175.0, 325.0], ["M9", 225.0, 325.0],
  ["M9", 25.0, 375.0], ["M9", 75.0, 375.0], ["M9", 125.0, 375.0], ["M9", 175.0, 375.0], ["M9", 225.0, 375.0],
]
sources.VSS = [
  ["M9", 50.0, 50.0], ["M9", 100.0, 50.0], ["M9", 150.0, 50.0], ["M9", 200.0, 50.0], ["M9", 250.0, 50.0],
  ["M9", 50.0, 100.0], ["M9", 100.0, 100.0], ["M9", 150.0, 100.0], ["M9", 200.0, 100.0], ["M9", 250.0, 100.0],
  ["M9", 50.0, 150.0], ["M9", 100.0, 150.0], ["M9", 150.0, 150.0], ["M9", 200.0, 150.0], ["M9", 250.0, 150.0],
  ["M9", 50.0, 200.0], ["M9", 100.0, 200.0], ["M9", 150.0, 200.0], ["M9", 200.0, 200.0], ["M9", 250.0, 200.0],
  ["M9", 50.0, 250.0], ["M9", 100.0, 250.0], ["M9", 150.0, 250.0], ["M9", 200.0, 250.0], ["M9", 250.0, 250.0],
  ["M9", 50.0, 300.0], ["M9", 100.0, 300.0], ["M9", 150.0, 300.0], ["M9", 200.0, 300.0], ["M9", 250.0, 300.0],
  ["M9", 50.0, 350.0], ["M9", 100.0, 350.0], ["M9", 150.0, 350.0], ["M9", 200.0, 350.0], ["M9", 250.0, 350.0],
]
