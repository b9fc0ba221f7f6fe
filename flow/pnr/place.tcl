# Placement: global placement, scan stitching, repair and legalization

source [file join [file dirname [info script]] common.tcl]
source $pnr_dir/$level.tcl

read_db $build_dir/2_floorplan.odb
read_timing
set_dont_use $dont_use

# global placement
global_placement {*}$placement_modes -density $place_density -pad_left $cell_padding -pad_right $cell_padding
estimate_parasitics -placement
write_stage 3_1_global_place

# The regions have put their groups in place. Detailed placement keeps every other cell out of a
# region, which pushed repair buffers away from the bus flops and broke slews, so they go now.
foreach group [[ord::get_db_block] getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}

source $pnr_dir/scan_stitch.tcl
estimate_parasitics -placement

# One tie cell beside each tied pin, so that no constant net spans the block (the SRAM write masks).
foreach tie [lsort -unique [lmap inst [insts_of TIE*] {[$inst getMaster] getName}]] {
  set library [get_name [get_property [lindex [get_lib_cells */$tie] 0] library]]
  repair_tie_fanout -separation 1 $library/$tie/[expr {[string match TIEHI* $tie] ? "H" : "L"}]
}
estimate_parasitics -placement

# port buffers and electrical repair
buffer_ports -buffer_cell BUFx4_ASAP7_75t_R
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
detailed_placement
estimate_parasitics -placement

# setup repair at SS with the grade's derates
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization $max_utilization

# repair_timing resizes and rebuffers without regard to slew, so the limits are checked once more.
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# supplies of the cells added since the floorplan, then the grid as a whole
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_stage 3_place
write_def $build_dir/3_place.def

source $pnr_dir/report_place.tcl
