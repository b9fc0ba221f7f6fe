# Top outline, slices, macros, pins and keep-outs

# slice grid
# Each slice origin must be a whole number of row pairs and of M4 and M6 pitches from the die origin,
# so that the slice's rows match the top's and its pins lie on the top's tracks. Half an M6 track off,
# the router left shorts at core_clk.
proc round_up {value step} {
  expr {$step * ceil($value / $step - 1e-6)}
}
proc greatest_divisor {a b} {
  while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}
set grid [expr {2 * [[[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t] getHeight]}]
foreach layer {M4 M6} {
  set pitch [[[ord::get_db_tech] findLayer $layer] getPitch]
  set grid [expr {$grid * $pitch / [greatest_divisor $grid $pitch]}]
}
set grid [ord::dbu_to_microns $grid]
set slices [lmap name {u_slice0 u_slice1 u_slice2 u_slice3} {[ord::get_db_block] findInst $name}]
lassign [macro_size [lindex $slices 0]] slice_width slice_height
set slice_pitch [round_up [expr {$slice_height + $slice_channel}] $grid]
set channel [expr {$slice_pitch - $slice_height}]
if {$channel > 12.0} {
  utl::error FLW 115 [format "Channel of %.2f um between slices is over 12 um." $channel]
}

# outline
# The slice column sets the height, from its south end on the first grid line clear of the margins,
# and the width is two thirds of it.
set stack_south [round_up [expr {$core_margin + $stack_margin}] $grid]
set stack_north [expr {$stack_south + 3 * $slice_pitch + $slice_height}]
set die_height [round_up [expr {$stack_north + $stack_margin + $core_margin}] 2.16]
set die_width [expr {0.054 * round($die_height / 1.5 / 0.054)}]
set die_area [list 0 0 $die_width $die_height]
set core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
utl::info FLW 113 [format "Die %.2f x %.2f um for slices of %.2f x %.2f um at a pitch of %.2f um." \
  $die_width $die_height $slice_width $slice_height $slice_pitch]
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
lassign $core_area core_west core_south core_east core_north

# Slices in one column on the west side, u_slice0 at the north, all in R0
foreach slice $slices k {0 1 2 3} {
  set y [expr {$stack_south + (3 - $k) * $slice_pitch}]
  place_macro -macro_name [$slice getName] -orientation R0 -location [list $slice_x $y]
  $slice setPlacementStatus FIRM
}

# Channels between slices
# The rows across each channel are cut back to the west strip and the column, so the channels stay
# plain. The placer had filled them with walker logic. A placement blockage is no use here, because
# global placement counts its area inside each region as well and then diverges.
set block [ord::get_db_block]
set halo_dbu [ord::microns_to_dbu [lindex $macro_halo 0]]
foreach upper [lrange $slices 0 end-1] lower [lrange $slices 1 end] {
  set channel_south [[$lower getBBox] yMax]
  set channel_north [[$upper getBBox] yMin]
  set cut_west [expr {[[$lower getBBox] xMin] - $halo_dbu}]
  set cut_east [expr {[[$lower getBBox] xMax] + $halo_dbu}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $channel_south || [$box yMax] > $channel_north} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set west_sites [expr {($cut_west - [$box xMin]) / $site_width}]
    set east_x [expr {[$box xMin] + (($cut_east - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
    set east_sites [expr {([$box xMax] - $east_x) / $site_width}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block ${name}_west $site [$box xMin] [$box yMin] $orient HORIZONTAL $west_sites $site_width
    odb::dbRow_create $block ${name}_east $site $east_x [$box yMin] $orient HORIZONTAL $east_sites $site_width
  }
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
proc region {name box patterns {exclude {}}} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set excluded 0
    foreach pattern $exclude {
      if {[string match $pattern $inst_name]} {
        set excluded 1
      }
    }
    if {$excluded} {
      continue
    }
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

proc slice_pin_y {slice pin} {
  set iterm [$slice findITerm $pin]
  if {$iterm eq "NULL"} {
    set iterm [$slice findITerm [string map {[ \\[ ] \\]} $pin]]
  }
  set box [$iterm getBBox]
  ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]
}

region bus_stage1 [list $column_west [expr {$core_north - $end_band}] $core_east $core_north] \
  {u_neighbor_bus.*stage1_* u_neighbor_bus.*u_stage1_gate*}
region bus_stage2_ring [list $column_west $core_south $core_east [expr {$core_south + $end_band}]] \
  {nb_out_data* nb_out_valid* u_neighbor_bus.*u_stage2_gate* u_ring_node.* u_ring_reset_sync.*}

# The core side of the ring node drives the cfg_ pins of all four slices, so its registers stand beside
# the slices' east edges, centred between the cfg_ pins of u_slice0 and u_slice3. Placed freely, they
# went south toward the ring node, and cfg_addr to u_slice0 missed setup by up to 41 ps. At 24 um wide,
# the address registers stood at the region's east edge, and the buffer tree to u_slice3 ran by way of
# the walker's SRAM addresses (13 ps short). The region leaves the column's first 3.24 um to the
# scan_en buffers of the channels.
set cfg_band 24.0
set cfg_width 12.96
set cfg_west [expr {$column_west + 3.24}]
set cfg_pins {}
foreach slice [list [lindex $slices 0] [lindex $slices end]] {
  foreach pin {cfg_valid cfg_rdata[31]} {
    lappend cfg_pins [slice_pin_y $slice $pin]
  }
}
set cfg_middle [expr {([tcl::mathfunc::min {*}$cfg_pins] + [tcl::mathfunc::max {*}$cfg_pins]) / 2}]
region ring_core [list $cfg_west [expr {$cfg_middle - $cfg_band}] [expr {$cfg_west + $cfg_width}] \
  [expr {$cfg_middle + $cfg_band}]] {u_ring_core.*}

# Each slice's reset register and registered walk ready stand beside the slice pin that they drive, as
# the slice's input budgets assume, clear of the bus bands. Placed freely, they sat up to 137 um off.
foreach slice $slices k {0 1 2 3} {
  foreach {pin pattern} [list rst_n "slice_rst_n_q\\\[$k\\\]*" wk_ready "u_walker.u_arbiter.ready_q\\\[$k\\\]*"] {
    set box [[$slice findITerm $pin] getBBox]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set south [expr {max($y - 5.4, $core_south + $end_band)}]
    set north [expr {min($south + 10.8, $core_north - $end_band)}]
    region slice${k}_$pin [list $column_west [expr {$north - 10.8}] [expr {$column_west + 3.24}] $north] \
      [list $pattern]
  }
}

# Walker pipeline in the pocket between the leaf SRAMs, east of the ring core and west of the directory
# The arbiter's buffer for each slice stays out, so that it stands at that slice's wk_ pins. A walker
# region that took the buffers too missed setup by 235 ps.
set leaf_north [ord::dbu_to_microns [[[lindex $leaves 0] getBBox] yMin]]
set leaf_south [ord::dbu_to_microns [[[lindex $leaves 1] getBBox] yMax]]
set directory_west [ord::dbu_to_microns [[$directory getBBox] xMin]]
region walker [list [expr {$cfg_west + $cfg_width}] [expr {$leaf_south + [lindex $macro_halo 1]}] \
  [expr {$directory_west - [lindex $macro_halo 0] - 3.24}] [expr {$leaf_north - [lindex $macro_halo 1]}]] \
  {u_walker.*} {u_walker.u_arbiter.gen_buffer*}

# The walker's region is the pocket alone. A second box north of the ring core, for the arbiter's pick
# and the W0 registers, placed at +79.2 ps, but it split the walker, and after global routing the bank
# select from that box to the W4 codeword registers in the pocket missed by 92.3 ps.

# Request and translated-request pins stand level with the slice pins that they serve, so each lane
# runs straight in from the west edge and straight out across the column on M6.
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

# Ring, resets, scan enable and the ring chain on the south edge on M7, beside the ring node at the
# column's south end
set ring_pins [concat ring_in_valid [bus_bits ring_in_data 64] ring_out_valid [bus_bits ring_out_data 64]]
place_pin_run $ring_pins M7 south [expr {$bus_west + 4}] [expr {$bus_east - 4}]
set control_pins [list ring_clk ring_rst_n core_rst_n scan_en "scan_in\[8\]" "scan_out\[8\]"]
place_pin_run $control_pins M7 south [expr {$slice_x + $slice_width + 0.5}] [expr {$bus_west - 0.5}]

# core_clk chains on the north edge
# Each chain starts with the slices, so its scan_in pin stands straight above u_slice0's scan input. It
# ends on the top's own flops at the north end of the column, so the scan_out pins sit west of the bus.
foreach k {0 1 2 3 4 5 6 7} {
  set box [[[lindex $slices 0] findITerm "scan_in\[$k\]"] getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  place_pin_run "scan_in\[$k\]" M5 north $x $x
}
place_pin_run [bus_bits scan_out 8] M5 north [expr {$slice_x + $slice_width + 0.5}] [expr {$bus_west - 0.5}]

# core_clk east, mid-height on M6
place_pin_run core_clk M6 east $middle $middle

# Port buffers of the translated requests that face a walker SRAM
# buffer_ports puts an output buffer on its port, here inside an SRAM, and the legalizer had then moved
# those buffers into the gaps between the SRAMs, up to 35 um from the port, where a BUFx4 missed the
# 80 ps slew limit. They are made here as BUFx12f in a strip beside the SRAM's west edge, level with
# their port. dont_touch on the net to the port keeps buffer_ports from adding a second buffer.
set port_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set port_strip 3.24
foreach sram [concat $directory $leaves] side {directory leaf_north leaf_south} {
  set box [$sram getBBox]
  set sram_west [expr {[ord::dbu_to_microns [$box xMin]] - [lindex $macro_halo 0]}]
  set sram_south [expr {[ord::dbu_to_microns [$box yMin]] - [lindex $macro_halo 1]}]
  set sram_north [expr {[ord::dbu_to_microns [$box yMax]] + [lindex $macro_halo 1]}]
  set buffers {}
  foreach bterm [$block getBTerms] {
    set port [string map {\\ {}} [$bterm getName]]
    set pin [$bterm getBBox]
    set y [ord::dbu_to_microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]
    if {![string match tr_* $port] || $y < $sram_south || $y > $sram_north} {
      continue
    }
    set name port_buffer_[string map {[ _ ] {}} $port]
    set buffer [odb::dbInst_create $block $port_buffer $name]
    set port_net [$bterm getNet]
    set inner_net [odb::dbNet_create $block ${name}_in]
    foreach iterm [$port_net getITerms] {
      $iterm disconnect
      $iterm connect $inner_net
    }
    [$buffer findITerm A] connect $inner_net
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation [ord::microns_to_dbu [expr {$sram_west - $port_strip}]] [ord::microns_to_dbu $y]
    $buffer setPlacementStatus PLACED
    $port_net setDoNotTouch 1
    lappend buffers $name
  }
  region port_buffers_$side [list [expr {$sram_west - $port_strip}] $sram_south $sram_west $sram_north] \
    $buffers
}

# scan_en into the channels
# Each lower slice's scan_en pin sits on its north edge in a channel, 80 um from the column, where no
# repeater can stand. The repair had left one at 175 ps against the 80 ps limit. A BUFx16f at the
# channel's east end drives each one, with dont_touch on the net into the channel.
set enable_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
foreach upper [lrange $slices 0 end-1] lower [lrange $slices 1 end] k {1 2 3} {
  set pin [$lower findITerm scan_en]
  set name scan_enable_buffer_$k
  set buffer [odb::dbInst_create $block $enable_buffer $name]
  set enable_net [$pin getNet]
  set channel_net [odb::dbNet_create $block ${name}_out]
  $pin disconnect
  $pin connect $channel_net
  [$buffer findITerm A] connect $enable_net
  [$buffer findITerm Y] connect $channel_net
  $channel_net setDoNotTouch 1
  set south [ord::dbu_to_microns [[$lower getBBox] yMax]]
  set north [ord::dbu_to_microns [[$upper getBBox] yMin]]
  $buffer setLocation [ord::microns_to_dbu $column_west] [ord::microns_to_dbu [expr {($south + $north) / 2}]]
  $buffer setPlacementStatus PLACED
  region scan_enable_$k [list $column_west $south [expr {$column_west + $port_strip}] $north] [list $name]
}
