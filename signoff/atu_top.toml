# atu_top, with four atu_slice blocks
include = "signoff/atu_top.limits.toml"
design = "designs/atu_top.json"
patience = 4

[vars]
slice_views = "build/atu_slice/views"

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

# hardened slice, from its routed views; CI's early run reads the placed slice's abstract instead
[[macro]]
name = "atu_slice"
lef = "$slice_views/atu_slice.lef"
gds = "build/atu_slice/6_final.gds"
lib = { slow = "$slice_views/atu_slice_ss.lib", typical = "$slice_views/atu_slice_tt.lib", fast = "$slice_views/atu_slice_ff.lib" }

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
reason = "scan flops and chains are put in by the flow after placement, and at the top each chain passes the top's own flops before the slices, which rewires their scan pins"

# resets
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
stages = 3
reason = "outside pins, each into a three-stage synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["u_slice*.cfg_status[0]"]
to = ["u_ring_core.response_status*"]
modes = ["func"]
reason = "a slice ties cfg_status[0] to 0 (it answers OK or ERROR only), so its timing view has no arc for that pin"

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


# Bump sites, each rail on a 50 um grid centred on the die, with VSS 25 um off VDD in x and y. A site
# feeds the grid through the nearest M9 strap of its rail (north-south, 21.6 um pitch), so each source
# stands on that strap's centre line at the site's height.
[power]
sources.VDD = [
  ["M9", 4.776, 17.86], ["M9", 47.976, 17.86], ["M9", 112.776, 17.86], ["M9", 155.976, 17.86], ["M9", 199.176, 17.86],
  ["M9", 4.776, 67.86], ["M9", 47.976, 67.86], ["M9", 112.776, 67.86], ["M9", 155.976, 67.86], ["M9", 199.176, 67.86],
  ["M9", 4.776, 117.86], ["M9", 47.976, 117.86], ["M9", 112.776, 117.86], ["M9", 155.976, 117.86], ["M9", 199.176, 117.86],
  ["M9", 4.776, 167.86], ["M9", 47.976, 167.86], ["M9", 112.776, 167.86], ["M9", 155.976, 167.86], ["M9", 199.176, 167.86],
  ["M9", 4.776, 217.86], ["M9", 47.976, 217.86], ["M9", 112.776, 217.86], ["M9", 155.976, 217.86], ["M9", 199.176, 217.86],
  ["M9", 4.776, 267.86], ["M9", 47.976, 267.86], ["M9", 112.776, 267.86], ["M9", 155.976, 267.86], ["M9", 199.176, 267.86],
  ["M9", 4.776, 317.86], ["M9", 47.976, 317.86], ["M9", 112.776, 317.86], ["M9", 155.976, 317.86], ["M9", 199.176, 317.86],
]
sources.VSS = [
  ["M9", 24.680, 42.86], ["M9", 89.480, 42.86], ["M9", 132.680, 42.86], ["M9", 175.880, 42.86], ["M9", 219.080, 42.86],
  ["M9", 24.680, 92.86], ["M9", 89.480, 92.86], ["M9", 132.680, 92.86], ["M9", 175.880, 92.86], ["M9", 219.080, 92.86],
  ["M9", 24.680, 142.86], ["M9", 89.480, 142.86], ["M9", 132.680, 142.86], ["M9", 175.880, 142.86], ["M9", 219.080, 142.86],
  ["M9", 24.680, 192.86], ["M9", 89.480, 192.86], ["M9", 132.680, 192.86], ["M9", 175.880, 192.86], ["M9", 219.080, 192.86],
  ["M9", 24.680, 242.86], ["M9", 89.480, 242.86], ["M9", 132.680, 242.86], ["M9", 175.880, 242.86], ["M9", 219.080, 242.86],
  ["M9", 24.680, 292.86], ["M9", 89.480, 292.86], ["M9", 132.680, 292.86], ["M9", 175.880, 292.86], ["M9", 219.080, 292.86],
  ["M9", 24.680, 342.86], ["M9", 89.480, 342.86], ["M9", 132.680, 342.86], ["M9", 175.880, 342.86], ["M9", 219.080, 342.86],
]
