# Placement report, trial global route and picture

set block [ord::get_db_block]
set report [open $build_dir/3_place.rpt w]

# timing at SS
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set electrical "[sta::max_slew_violation_count], [sta::max_capacitance_violation_count]"
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  > $build_dir/3_place_paths.rpt

# scan_en is free in the flow, so its functional paths to SE are timed too, although sign-off holds it
# at 0 in func and times it at 10 ns in shift. The figure without them is the one that tracks the logic.
set_false_path -setup -from [get_ports scan_en]
set wns_logic [sta::worst_slack_cmd max]
set tns_logic [sta::total_negative_slack_cmd max]

# area and cells
set core [$block getCoreArea]
set core_area_um2 [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set counts [dict create cells 0 flops 0 buffers 0 taps 0 macros 0 slvt 0]
set areas [dict create cells 0.0 taps 0.0 macros 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macros
  } elseif {[string match TAPCELL* $name]} {
    set kind taps
  } else {
    set kind cells
    if {[string match "SDF*" $name] || [string match "DFF*" $name]} {
      dict incr counts flops
    }
    if {[regexp {^(BUF|INV|HB)} $name]} {
      dict incr counts buffers
    }
    if {[string match "*_SL" $name]} {
      dict incr counts slvt
    }
  }
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}
set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]

# trial global route for an overflow estimate; the database above is written without it
set congestion_file $build_dir/3_place_congestion.rpt
file delete -force $congestion_file
global_route -allow_congestion -congestion_iterations 30 -congestion_report_file $congestion_file
set overflow 0
set congested 0
if {[file exists $congestion_file]} {
  set stream [open $congestion_file]
  foreach line [split [read $stream] \n] {
    if {[regexp {overflow:(\d+)} $line -> count]} {
      incr overflow $count
      incr congested
    }
  }
  close $stream
}
estimate_parasitics -global_routing
set wns_route [sta::worst_slack_cmd max]

puts $report "$level placement, [clock format [file mtime $build_dir/3_place.odb] -format {%Y-%m-%d %H:%M} -gmt 1] UTC"
puts $report ""
puts $report [format "%-44s %s" "setup WNS, SS with derates and uncertainty" [format "%.1f ps" [expr {$wns * 1e12}]]]
puts $report [format "%-44s %s" "setup TNS" [format "%.1f ps" [expr {$tns * 1e12}]]]
puts $report [format "%-44s %s" "setup WNS, TNS without scan_en to SE" [format "%.1f ps, %.1f ps" [expr {$wns_logic * 1e12}] [expr {$tns_logic * 1e12}]]]
puts $report [format "%-44s %s" "setup WNS without scan_en, trial global route" [format "%.1f ps" [expr {$wns_route * 1e12}]]]
puts $report [format "%-44s %s" "slew, capacitance violations" $electrical]
puts $report [format "%-44s %s" "global route overflow (trial)" "$overflow in $congested gcells"]
puts $report [format "%-44s %s" "core area" [format "%.0f um2" $core_area_um2]]
puts $report [format "%-44s %s" "utilization (cells, taps, macros over core)" [format "%.1f %%" [expr {100 * $used / $core_area_um2}]]]
puts $report [format "%-44s %s" "standard cells (no taps)" [dict get $counts cells]]
puts $report [format "%-44s %s" "standard cell area" [format "%.0f um2" [dict get $areas cells]]]
puts $report [format "%-44s %s" "flops" [dict get $counts flops]]
puts $report [format "%-44s %s" "buffers and inverters" [dict get $counts buffers]]
puts $report [format "%-44s %s" "SLVT share of standard cells" [format "%.1f %%" [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}]]]
puts $report [format "%-44s %s" "taps and endcaps" [dict get $counts taps]]
puts $report [format "%-44s %s" "macros" [dict get $counts macros]]
close $report

# picture of the placement
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Layers/M4" visible true
gui::set_display_controls "Layers/M5" visible true
gui::set_display_controls "Layers/M6" visible true
gui::set_display_controls "Nets/Signal" visible true
gui::set_display_controls "Shape Types/Pins/*" visible true
gui::set_display_controls "Misc/Instances/*" visible true
save_image -width 1600 $build_dir/3_place.png
