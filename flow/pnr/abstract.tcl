# Abstract views of a placed or later stage for the level above: LEF and one corner's Liberty

source [file join [file dirname [info script]] common.tcl]
source $pnr_dir/$level.tcl

read_db $build_dir/$::env(ABSTRACT_STAGE).odb

# The clock port stays undriven, because write_timing_model would add the driver's delay to every arc.
set ::timing_views 1
read_timing
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
write_timing_model -library_name ${level}_$corner -cell_name $level $build_dir/${level}_$corner.lib
