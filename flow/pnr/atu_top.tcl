# Top level settings, by stage

# floorplan
set core_margin 1.08
set stack_margin 2.16
set macro_halo {1.08 1.08}
set tap_distance 25
set signal_layers M2-M7
set slice_x 6.48
# least channel between slices, before rounding up to the slice grid
set slice_channel 5.4
set end_band 21.6

# power grid
set pdn_pin_layer M9
# A slice draws its current at the middle of each M6 supply pin, so the M7 pair is centred on the
# slices' middle (x = 81.216). The M9 pitch of 7.143 puts a strap of each rail under every bump, with
# VSS straps midway between VDD straps. M8 and M9 keep the 1 um spacing of wide metal.
set power_straps {M5 0.12 10.8 0.3 M6 0.288 10.8 0.513 M7 0.544 10.8 4.216 M8 2.0 6.0 2.0 M9 2.0 7.143 3.079}
set strap_spacing {M8 1.0 M9 1.571}
set sram_straps {M5 0.12 2.16 0.3}

# routing
# Moved by whole sites in the first routed ECO round (eco.tcl). The stage-1 clock gate of bus group 7
# had the router's VIA12 to its CLK pin 18.4 nm corner to corner from a V1 inside the cell (one V1.S.2
# marker at (209.30, 345.43) um in runs I and Q and trials topP3 and topV, the last with the cell
# mirrored). Moved one site east on run Q's routed top and routed again, it had no marker (trial topX).
set nudge_cells [list {u_neighbor_bus.gen_group\[7\].u_stage1_gate.u_icg} 1]

# timing
# Port delays take signoff's reference pins in the sessions with both corners (align_reference_pins,
# common.tcl), as in the slice.
set align_port_references 1

# placement
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
# The timing-driven placer's own buffers are not kept. Those placed over a slice were legalized far off
# (a tr_data lane ran 80 um west along the south margin and back), and those on the scan nets were
# left behind by the stitching.
# Global placement checks each region for divergence against the HPWL of the whole design. With the
# default phi coefficient of 1.05 the HPWL jumped by 8 to 10% in one step as the main region spread,
# a region was flagged, and every region went back to a snapshot with the walker still in one heap.
# At 1.02 the density penalty rises more slowly and no region is flagged.
set placement_modes {-timing_driven -keep_resize_below_overflow 0 -max_phi_coef 1.02}
set place_density 0.55
set cell_padding 1
set slew_margin 10
# The slew repair and legalization after timing repair took up to 45 ps from the long cfg_ and walk
# paths, so timing repair aims 15 ps above zero.
set setup_margin 15
# Slices and SRAMs alone fill 63% of the core, so the ceiling for repair is set above the slice's.
set max_utilization 75

# scan
set scan_chains {core_clk 8 ring_clk 1}
# The top's own flops follow u_slice3 in each core_clk chain, so they are walked from the south end of
# the column up to the scan_out pins on the north edge.
set scan_direction north
# Chains split by band, because the walker SRAMs leave the east columns empty over 220 um, and a chain
# in such a column had a link of that length, timed at the core period through SI.
set scan_split band
set scan_blocks {u_slice0 u_slice1 u_slice2 u_slice3}
# A list, so that the brackets stay escaped when the patterns are read as list elements. Written as a
# plain string, the pattern matched no synchronizer, and trial topG's ring chain ended on
# u_ring_node.u_acknowledge_sync.stage_q[0][0], which fails signoff's crossings check.
set sync_first_stage [list {*_sync.stage_q\[0\]\[0\]*}]
