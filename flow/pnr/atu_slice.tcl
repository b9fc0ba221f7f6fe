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
# M5 at half the M6 pitch, because rows in the channels beside the SRAMs reached one strap only (7.3 mV
# on VSS at the first sign-off).
set pdn_pin_layer M6
set power_straps {M5 0.12 2.7 0.3 M6 0.288 5.4 0.513}
set sram_straps {M5 0.216 1.08 0.3}

# placement
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set placement_modes {-timing_driven -routability_driven}
set place_density 0.62
set cell_padding 1
set slew_margin 10
set setup_margin 0
set max_utilization 70

# timing
# Port delays take signoff's reference pins in the sessions with both corners (align_reference_pins,
# common.tcl). With the inputs' early budgets below 0 ps, the two-corner pin put the slice's hold repair
# about 20 ps short at its inputs: on a slice tree with a -20 ps budget on rq_data the flow read hold
# at FF met at its inputs and a session of the fast corner alone -22.1 ps (rq_data[88]).
set align_port_references 1

# scan
set scan_chains {core_clk 8}
set scan_direction south
set scan_blocks {}
set sync_first_stage {}
