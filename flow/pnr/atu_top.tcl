# Top level settings, by stage

# floorplan
set core_margin 1.08
set stack_margin 2.16
set macro_halo {1.08 1.08}
set tap_distance 25
set signal_layers M2-M7
set slice_x 6.48
set slice_channel 10.8
set end_band 21.6

# power grid
set pdn_pin_layer M9
set power_straps {M5 0.12 10.8 0.3 M6 0.288 10.8 0.513 M7 0.544 10.8 1.0 M8 1.6 21.6 2.0 M9 1.6 21.6 2.0}

# placement
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set placement_modes {-timing_driven}
set place_density 0.55
set cell_padding 1
set slew_margin 10
set setup_margin 0
set max_utilization 70

# scan
set scan_chains {core_clk 8 ring_clk 1}
set scan_direction north
set scan_blocks {u_slice0 u_slice1 u_slice2 u_slice3}
set sync_first_stage {*_sync.stage_q\[0\]\[0\]*}
