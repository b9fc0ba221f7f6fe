# Translation slice settings, by stage

# floorplan
set utilization 0.53
set cell_growth 1.30
set aspect 0.53
set core_margin 1.08
set lookup_width 14.04
set channel 8.64
set macro_halo {2.16 1.08}
set tap_distance 25
set signal_layers M2-M6

# power grid
set pdn_pin_layer M6
set power_straps {M5 0.12 5.4 0.3 M6 0.288 5.4 0.513}

# placement
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set placement_modes {-timing_driven -routability_driven}
set place_density 0.62
set cell_padding 1
set slew_margin 10
set setup_margin 0
set max_utilization 70

# scan
set scan_chains {core_clk 8}
set scan_direction south
set scan_blocks {}
set sync_first_stage {}
