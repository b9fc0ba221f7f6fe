# Post-route repair on the routed database: slew, setup and hold misses that detailed routing left

set session_corners {slow fast}
source [file join [file dirname [info script]] corners.tcl]
source $pnr_dir/$level.tcl
source $::env(GRADE_DIR)/cts.tcl

read_db $build_dir/5_route.odb
set ::clock_tree_built 1
read_timing
# scan_en is constant in both sign-off modes, so it has no hold check.
set_false_path -hold -from [get_ports scan_en]
set_dont_use $dont_use
set block [ord::get_db_block]

set trunk_layers $grade_clock_trunk_layers($level)
set_wire_rc -clock -layer [lindex $trunk_layers 0]
set_routing_layers -signal $signal_layers -clock [join $trunk_layers -]

# parasitics of the routed layout
foreach corner $session_corners {
  read_spef -corner $corner $build_dir/5_route.spef
}
utl::info FLW 150 "Routed: setup WNS [format %.1f [expr {1e12 * [sta::worst_slack_cmd max]}]] ps,\
  hold WNS [format %.1f [expr {1e12 * [sta::worst_slack_cmd min]}]] ps,\
  [sta::max_slew_violation_count] slew misses before repair."

# cells and masters before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# repair
# Clock nets are left alone, because the tree is balanced and routed on its own layers.
set hold_margin 4
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_utilization $max_utilization
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_R */HB*xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
detailed_placement
check_placement -verbose

# Every net on a new, resized or moved cell loses its wires and is routed again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $touched $net] < 0} {
      lappend touched $net
    }
  }
}
# Nets in the router's remaining violations are routed again too.
set stream [open $build_dir/5_route_drc.rpt]
foreach name [regexp -all -inline {net:\S+} [read $stream]] {
  set net [$block findNet [string range $name 4 end]]
  if {$net ne "NULL" && [lsearch -exact $touched $net] < 0} {
    lappend touched $net
  }
}
close $stream
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 151 "[llength $touched] nets are routed again."
global_route -end_incremental
global_connect

detailed_route -output_drc $build_dir/5_2_eco_drc.rpt -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $build_dir/5_2_eco_antennas.rpt
if {![design_is_routed]} {
  utl::error FLW 152 "Detailed routing after the repair left nets unrouted."
}
write_stage 5_2_eco

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/5_2_eco.spef
foreach corner $session_corners {
  read_spef -corner $corner $build_dir/5_2_eco.spef
}
set stage 5_2_eco
source $pnr_dir/report_stage.tcl

set stream [open $build_dir/5_2_eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $stream]]
close $stream
set report [open $build_dir/5_2_eco.rpt a]
puts $report [format "%-48s %s" "routing violations" $violations]
close $report
