# Top outline, slices, macros, pins and keep-outs

# outline
# The slice column sets the height, with a margin at each end, and the width is two thirds of it.
set slices [lmap name {u_slice0 u_slice1 u_slice2 u_slice3} {[ord::get_db_block] findInst $name}]
lassign [macro_size [lindex $slices 0]] slice_width slice_height
set stack [expr {4 * $slice_height + 3 * $slice_channel}]
set die_height [expr {2.16 * ceil(($stack + 2 * $core_margin + 2 * $stack_margin) / 2.16)}]
set die_width [expr {0.054 * round($die_height / 1.5 / 0.054)}]
set die_area [list 0 0 $die_width $die_height]
set core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
utl::info FLW 113 [format "Die %.2f x %.2f um for slices of %.2f x %.2f um." $die_width $die_height $slice_width $slice_height]
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
lassign $core_area core_west core_south core_east core_north

# Slices in one column on the west side, u_slice0 at the north, all in R0, with equal channels between
# them and the rest of the height split north and south.
set y [expr {$core_north - ($core_north - $core_south - $stack) / 2 - $slice_height}]
foreach slice $slices {
  place_macro -macro_name [$slice getName] -orientation R0 -location [list $slice_x $y]
  $slice setPlacementStatus FIRM
  set y [expr {$y - $slice_height - $slice_channel}]
}

# Walker SRAMs flush with the east core edge, pins facing west toward the walker. The directory sits
# between the two leaf halves, level with the middle of the slice column.
set directory [insts_of fakeram_256x64]
set leaves [insts_of fakeram7_256x256]
if {[llength $directory] != 1 || [llength $leaves] != 2} {
  utl::error FLW 111 "Expected 1 directory and 2 leaf SRAMs."
}
lassign [macro_size $directory] directory_width directory_height
lassign [macro_size [lindex $leaves 0]] leaf_width leaf_height
set gap 4.32
set middle [expr {($core_south + $core_north) / 2}]
set directory_y [expr {$middle - $directory_height / 2}]
place_macro -macro_name [$directory getName] -orientation R0 \
  -location [list [expr {$core_east - $directory_width}] $directory_y]
place_macro -macro_name [[lindex $leaves 0] getName] -orientation R0 \
  -location [list [expr {$core_east - $leaf_width}] [expr {$directory_y + $directory_height + $gap}]]
place_macro -macro_name [[lindex $leaves 1] getName] -orientation R0 \
  -location [list [expr {$core_east - $leaf_width}] [expr {$directory_y - $gap - $leaf_height}]]
foreach inst [concat $directory $leaves] {
  $inst setPlacementStatus FIRM
}

# Neighbor bus stage 1 at the column's north end, stage 2 and the ring side of the ring node at its
# south end. The core side stays free, because its cfg_ registers feed all four slices. The regions are
# inclusive, so other cells may still use the space that the groups leave.
proc region {name box patterns} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  utl::info FLW 114 "Region $name holds $members cells."
}
set column_west [expr {$slice_x + $slice_width + [lindex $macro_halo 0]}]
region bus_stage1 [list $column_west [expr {$core_north - $end_band}] $core_east $core_north] \
  {u_neighbor_bus.*stage1_* u_neighbor_bus.*u_stage1_gate*}
region bus_stage2_ring [list $column_west $core_south $core_east [expr {$core_south + $end_band}]] \
  {nb_out_data* nb_out_valid* u_neighbor_bus.*u_stage2_gate* u_ring_node.* u_ring_reset_sync.*}

# Request and translated-request pins stand level with the slice pins that they serve, so each lane
# runs straight in from the west edge and straight out across the column on M6.
proc slice_pin_y {slice pin} {
  set iterm [$slice findITerm $pin]
  if {$iterm eq "NULL"} {
    set iterm [$slice findITerm [string map {[ \\[ ] \\]} $pin]]
  }
  set box [$iterm getBBox]
  ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]
}
foreach slice $slices k {0 1 2 3} {
  set lanes [list rq_valid "rq_valid\[$k\]" rq_ready "rq_ready\[$k\]"]
  for {set j 0} {$j < 96} {incr j} {
    lappend lanes "rq_data\[$j\]" "rq_data\[[expr {96 * $k + $j}]\]"
  }
  foreach {pin port} $lanes {
    place_pin_run $port M4 west [slice_pin_y $slice $pin] [slice_pin_y $slice $pin]
  }
  set lanes [list tr_valid "tr_valid\[$k\]"]
  for {set j 0} {$j < 80} {incr j} {
    lappend lanes "tr_data\[$j\]" "tr_data\[[expr {80 * $k + $j}]\]"
  }
  foreach {pin port} $lanes {
    place_pin_run $port M6 east [slice_pin_y $slice $pin] [slice_pin_y $slice $pin]
  }
}

# Neighbor bus in the column, two M5 tracks a bit, with nb_out bit i straight below nb_in bit i
set bus_pitch 0.096
set bus_width [expr {576 * $bus_pitch}]
set bus_west [expr {($slice_x + $slice_width + $core_east) / 2 - $bus_width / 2}]
set bus_east [expr {$bus_west + $bus_width}]
place_pin_run [concat nb_in_valid [bus_bits nb_in_data 576]] M5 north $bus_west $bus_east
place_pin_run [concat nb_out_valid [bus_bits nb_out_data 576]] M5 south $bus_west $bus_east

# Ring, resets and scan on the south edge on M7, beside the ring node at the column's south end
set ring_pins [concat ring_in_valid [bus_bits ring_in_data 64] ring_out_valid [bus_bits ring_out_data 64]]
place_pin_run $ring_pins M7 south [expr {$bus_west + 4}] [expr {$bus_east - 4}]
set control_pins [concat ring_clk ring_rst_n core_rst_n scan_en [bus_bits scan_in 9] [bus_bits scan_out 9]]
place_pin_run $control_pins M7 south [expr {$slice_x + $slice_width + 0.5}] [expr {$bus_west - 0.5}]

# core_clk east, mid-height on M6
place_pin_run core_clk M6 east $middle $middle
