# Floorplan: outline, macros, pins, scan flops, taps and power grid

source [file join [file dirname [info script]] common.tcl]
source $pnr_dir/$level.tcl

read_verilog $build_dir/1_synth.v
link_design $level
read_timing

source $pnr_dir/${level}_floorplan.tcl
set_routing_layers -signal $signal_layers

source $pnr_dir/scan_swap.tcl

# taps, with rows cut around the macros
lassign $macro_halo halo_x halo_y
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo_x -halo_width_y $halo_y

source $pnr_dir/pdn.tcl

check_setup
report_design_area
write_stage 2_floorplan
