# Slice outline, macros, pins and keep-outs

# outline
# The core is sized from the netlist: standard cells grown by the scan swap, taps and repair, plus the
# SRAMs, at the target utilization and the plan's aspect of 72 by 136.
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_um2 [expr {($cell_area * $cell_growth + $macro_area) / $utilization}]
set core_width [expr {0.432 * round(sqrt($core_um2 / $aspect) / 0.432)}]
set core_height [expr {2.16 * round($core_um2 / $core_width / 2.16)}]
set core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
set die_area [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]]
utl::info FLW 112 [format "Cells %.0f um2, SRAMs %.0f um2, core %.2f x %.2f um." $cell_area $macro_area $core_width $core_height]
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# The SRAMs stand flush with the north and south core edges. Their pins are all on one side edge on M4, so
# only R0, MX, MY and R180 keep them reachable. Each SRAM faces the lookup column in the middle of the
# slice, with the four cache ways closest to it, the key table further west and the miss queue east.
lassign $core_area core_west core_south core_east core_north
set centre [expr {($core_west + $core_east) / 2}]
set lookup_west [expr {$centre - $lookup_width / 2}]
set lookup_east [expr {$centre + $lookup_width / 2}]

set ways [insts_of fakeram7_128x64]
set key_table [insts_of fakeram7_64x28]
set queue [insts_of fakeregfile_32x46]
if {[llength $ways] != 4 || [llength $key_table] != 1 || [llength $queue] != 2} {
  utl::error FLW 110 "Expected 4 cache ways, 1 key table and 2 queue files."
}

# cache ways around the lookup column
lassign [macro_size [lindex $ways 0]] way_width way_height
set north_row [expr {$core_north - $way_height}]
place_macro -macro_name [[lindex $ways 0] getName] -orientation MY \
  -location [list [expr {$lookup_west - $way_width}] $north_row]
place_macro -macro_name [[lindex $ways 1] getName] -orientation R0 \
  -location [list $lookup_east $north_row]
place_macro -macro_name [[lindex $ways 2] getName] -orientation R180 \
  -location [list [expr {$lookup_west - $way_width}] $core_south]
place_macro -macro_name [[lindex $ways 3] getName] -orientation MX \
  -location [list $lookup_east $core_south]

# key table west of the north ways
lassign [macro_size $key_table] key_width key_height
place_macro -macro_name [$key_table getName] -orientation MY \
  -location [list [expr {$lookup_west - $way_width - $channel - $key_width}] [expr {$core_north - $key_height}]]

# miss queue files east of the ways, one north and one south
lassign [macro_size [lindex $queue 0]] queue_width queue_height
set queue_x [expr {$lookup_east + $way_width + $channel}]
place_macro -macro_name [[lindex $queue 0] getName] -orientation R0 \
  -location [list $queue_x [expr {$core_north - $queue_height}]]
place_macro -macro_name [[lindex $queue 1] getName] -orientation MX \
  -location [list $queue_x $core_south]

foreach inst [concat $ways $key_table $queue] {
  $inst setPlacementStatus FIRM
}

# requests on the west edge
set middle [expr {($core_south + $core_north) / 2}]
place_pin_run [concat rq_ready rq_valid [bus_bits rq_data 96]] M4 west [expr {$core_south + 1}] [expr {$core_north - 1}]

# top-facing interfaces on the east edge, south to north
set cfg_pins [concat cfg_valid cfg_write [bus_bits cfg_addr 12] [bus_bits cfg_wdata 32] \
  cfg_done [bus_bits cfg_status 2] [bus_bits cfg_rdata 32]]
set fill_pins [concat fl_valid [bus_bits fl_slot 5] [bus_bits fl_status 3] [bus_bits fl_ppn 28] \
  [bus_bits fl_perm 3] [bus_bits fl_attr 4]]
set walk_pins [concat wk_valid wk_ready [bus_bits wk_vpn 36] [bus_bits wk_slot 5]]
set translated_pins [concat tr_valid [bus_bits tr_data 80]]
place_pin_run [concat $cfg_pins rst_n $fill_pins] M4 east [expr {$core_south + 1}] [expr {$middle - 1}]
place_pin_run [concat $translated_pins $walk_pins] M4 east [expr {$middle + 1}] [expr {$core_north - 1}]

# The clock enters mid-height on the east edge on M6, so the top's trunk on M6 and M7 reaches it
# without dropping below M5.
place_pin_run core_clk M6 east $middle $middle

# Chain i starts on the north edge and ends on the south edge at the same x, so that at the top each
# slice's scan_out lands straight across the channel from the next slice's scan_in.
set scan_x {}
for {set i 0} {$i < 8} {incr i} {
  lappend scan_x [expr {$core_west + ($i + 0.5) * ($core_east - $core_west) / 8}]
}
foreach i {0 1 2 3 4 5 6 7} x $scan_x {
  place_pin_run "scan_in\[$i\]" M5 north $x $x
  place_pin_run "scan_out\[$i\]" M5 south $x $x
}
place_pin_run scan_en M5 north $centre $centre
