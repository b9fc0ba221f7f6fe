# Clock tree: the tree on the trunk layers, SRAM clocks on the register tree, repair at SS and FF

set session_corners {slow fast}
source [file join [file dirname [info script]] corners.tcl]
source $pnr_dir/$level.tcl
source $::env(GRADE_DIR)/cts.tcl

read_db [expr {[info exists ::env(PLACE_DB)] ? $::env(PLACE_DB) : "$build_dir/3_place.odb"}]
read_timing
set_dont_use $dont_use
set block [ord::get_db_block]

# trunk layers
# The platform estimates clock wires at 51 ohm/um, nearly three times the trunk layers' own figure, so
# the trunk is estimated on its lower layer.
set trunk_layers $grade_clock_trunk_layers($level)
set_wire_rc -clock -layer [lindex $trunk_layers 0]
set_routing_layers -signal $signal_layers -clock [join $trunk_layers -]

# SRAM clock pins and clock gates
# Left to the tree builder, SRAMs and clock gates sit on a tree of their own that clocks them well ahead
# of the registers, and each gate gets two buffer levels under it, which took 160 ps from its enable.
# Their clock pins come off the net here and go back onto the register tree after it is built.
set sram_clocks [dict create]
foreach inst [insts_of fake*] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      dict lappend sram_clocks [$inst getName] [list [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
}
set gate_clocks [dict create]
foreach inst [insts_of ICG*] {
  set iterm [$inst findITerm CLK]
  dict set gate_clocks [$inst getName] [[$iterm getNet] getName]
  $iterm disconnect
}

# tree
# SLVT buffers keep the insertion delay, and with it the derates on the unshared part of the tree, low.
set cts_settings {
  atu_slice {-sink_clustering_size 16 -sink_clustering_max_diameter 30}
  atu_top {-sink_clustering_size 16 -sink_clustering_max_diameter 30}
}
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_SL -sink_clustering_enable \
  -repair_clock_nets {*}[dict get $cts_settings $level]

# The net of a clock's register tree the given number of buffer levels above the registers, taken at the
# nearest last-level buffer whose net still has room. Each net takes at most attach_limit added clock
# pins, because a trunk net that took a dozen gates in one trial slowed every branch below it (160 ps of
# slew, 70 ps of skew between plain registers).
set attach_limit 3
set attached_pins [dict create]
proc register_tree_net {root x y levels} {
  set nets [list [[ord::get_db_block] findNet $root]]
  set candidates {}
  for {set i 0} {$i < [llength $nets]} {incr i} {
    set net [lindex $nets $i]
    set leaf 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
        set leaf 1
      }
    }
    set driver [$net getFirstOutput]
    if {!$leaf || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    lappend candidates [list [expr {abs($driver_x - $x) + abs($driver_y - $y)}] $driver]
  }
  if {![llength $candidates]} {
    utl::error FLW 130 "Clock $root has no register tree."
  }
  set first {}
  foreach candidate [lsort -real -index 0 $candidates] {
    set driver [lindex $candidate 1]
    for {set level 0} {$level < $levels} {incr level} {
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
      set driver [$net getFirstOutput]
    }
    if {$first eq {}} {
      set first $net
    }
    if {![dict exists $::attached_pins [$net getName]] || [dict get $::attached_pins [$net getName]] < $::attach_limit} {
      dict incr ::attached_pins [$net getName]
      return $net
    }
  }
  dict incr ::attached_pins [$first getName]
  return $first
}

# A clock buffer beside a point, driving a new clock net
proc clock_buffer {master name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_$name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  return $buffer
}

# Each SRAM gets its own buffer beside its clock pins, at the depth of the last-level buffers.
set attached {}
dict for {name pins} $sram_clocks {
  set inst [$block findInst $name]
  set box [[$inst findITerm [lindex $pins 0 0]] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set side [expr {abs($x - [[$inst getBBox] xMin]) < abs($x - [[$inst getBBox] xMax]) ? -1 : 1}]
  set buffer [clock_buffer BUFx12f_ASAP7_75t_SL sram_[string map {. _ \\ {} [ {} ] {}} $name] \
    [expr {$x + $side * [ord::microns_to_dbu 2]}] $y]
  [$buffer findITerm A] connect [register_tree_net [lindex $pins 0 1] $x $y 2]
  foreach pin $pins {
    [$inst findITerm [lindex $pin 0]] connect [[$buffer findITerm Y] getNet]
  }
  lappend attached [list [$buffer getName] A [lmap pin $pins {string cat $name / [lindex $pin 0]}]]
}

# A gate with up to gate_fanout registers drives them itself. With 8, the gates moved a level up the
# tree and their enables missed setup by 66 ps. A larger one drives a last-level buffer for
# each group of registers, and one with more than three groups drives them through a buffer of its own.
# A gate and the buffer that feeds it take a little less than two buffer levels, so the buffer hangs two
# levels above the registers, one higher for each buffer level under the gate.
set gate_fanout 16
set gate_depths [dict create]
dict for {name root} $gate_clocks {
  set gate [$block findInst $name]
  set gated [[$gate findITerm GCLK] getNet]
  $gated setSigType CLOCK
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set groups [expr {([llength $sinks] + $gate_fanout - 1) / $gate_fanout}]
  lassign [$gate getLocation] gate_x gate_y
  dict set gate_depths $name [list 1 $root [lmap iterm $sinks {string cat [[$iterm getInst] getName] / CLK}]]
  $gate swapMaster [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_SL]
  if {$groups == 1} {
    continue
  }

  # groups by location, a few rounds of k-means from sinks spread along x, each group of about equal size
  set points [lmap iterm $sinks {[$iterm getInst] getLocation}]
  set order [lsort -integer -index 0 $points]
  set centres {}
  for {set k 0} {$k < $groups} {incr k} {
    lappend centres [lindex $order [expr {(2 * $k + 1) * [llength $order] / (2 * $groups)}]]
  }
  set capacity [expr {([llength $sinks] + $groups - 1) / $groups + 2}]
  for {set round 0} {$round < 10} {incr round} {
    set members [lrepeat $groups {}]
    set index 0
    foreach point $points {
      set best 1e18
      set closest 0
      for {set k 0} {$k < $groups} {incr k} {
        lassign [lindex $centres $k] cx cy
        set distance [expr {abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy)}]
        if {$distance < $best && [llength [lindex $members $k]] < $capacity} {
          set best $distance
          set closest $k
        }
      }
      lset members $closest [concat [lindex $members $closest] $index]
      incr index
    }
    for {set k 0} {$k < $groups} {incr k} {
      set group [lindex $members $k]
      if {![llength $group]} {
        continue
      }
      set sum_x 0
      set sum_y 0
      foreach index $group {
        lassign [lindex $points $index] px py
        incr sum_x $px
        incr sum_y $py
      }
      lset centres $k [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    }
  }

  set suffix [string map {. _ \\ {} [ {} ] {}} $name]
  dict set gate_depths $name [lreplace [dict get $gate_depths $name] 0 0 2]
  if {$groups > 3} {
    set driver [clock_buffer BUFx16f_ASAP7_75t_SL gate_$suffix $gate_x $gate_y]
    [$driver findITerm A] connect $gated
    set gated [[$driver findITerm Y] getNet]
    dict set gate_depths $name [lreplace [dict get $gate_depths $name] 0 0 3]
  }
  for {set k 0} {$k < $groups} {incr k} {
    set group [lindex $members $k]
    if {![llength $group]} {
      continue
    }
    lassign [lindex $centres $k] cx cy
    set buffer [clock_buffer BUFx12f_ASAP7_75t_SL gate_${suffix}_$k $cx $cy]
    [$buffer findITerm A] connect $gated
    foreach index $group {
      set iterm [lindex $sinks $index]
      $iterm disconnect
      $iterm connect [[$buffer findITerm Y] getNet]
    }
  }
}

# Gates of one depth within gate_reach of each other share a clock buffer, so a tree net takes one pin
# for each cluster of gates rather than one for each gate.
set gate_reach [ord::microns_to_dbu 15]
set gate_cluster_size 8
set pending [dict keys $gate_depths]
set cluster 0
while {[llength $pending]} {
  set seed [lindex $pending 0]
  lassign [dict get $gate_depths $seed] depth root
  lassign [[$block findInst $seed] getLocation] seed_x seed_y
  set members {}
  foreach name $pending {
    lassign [[$block findInst $name] getLocation] x y
    if {[lindex [dict get $gate_depths $name] 0] == $depth && [llength $members] < $gate_cluster_size
        && abs($x - $seed_x) + abs($y - $seed_y) <= $gate_reach} {
      lappend members $name
    }
  }
  set rest {}
  foreach name $pending {
    if {$name ni $members} {
      lappend rest $name
    }
  }
  set pending $rest
  set sum_x 0
  set sum_y 0
  set sinks {}
  foreach name $members {
    lassign [[$block findInst $name] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    lappend sinks {*}[lindex [dict get $gate_depths $name] 2]
  }
  set x [expr {$sum_x / [llength $members]}]
  set y [expr {$sum_y / [llength $members]}]
  set buffer [clock_buffer BUFx12f_ASAP7_75t_SL gates_$cluster $x $y]
  foreach name $members {
    [[$block findInst $name] findITerm CLK] connect [[$buffer findITerm Y] getNet]
  }
  [$buffer findITerm A] connect [register_tree_net $root $x $y [expr {$depth + 1}]]
  lappend attached [list [$buffer getName] A $sinks]
  incr cluster
}
utl::info FLW 131 "[dict size $sram_clocks] SRAMs and [dict size $gate_clocks] clock gates in $cluster clusters joined the register tree."

detailed_placement
global_connect

# constraints again, against the built tree
# The port delays count from the registers' mean clock arrival, which the SDC can find only now.
set ::clock_tree_built 1
read_timing
set_wire_rc -clock -layer [lindex $trunk_layers 0]
estimate_parasitics -placement

# Gates and SRAM buffers move up or down the register tree while the clock pins under them arrive more
# than half a buffer level off their target. A move that leaves them further off is taken back, and that
# one stays. Gates aim at the registers' mean. SRAMs aim sram_lead ahead of it, because their inputs need
# 50 ps of hold and had over 300 ps of setup slack at placement, while their read data has over 100 ps.
set sram_lead [dict get {atu_slice 40 atu_top 40} $level]

# Mean of the arrivals that the timer has, skipping pins that no clock reaches (INF)
proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  expr {$count ? $sum / $count : ""}
}

set half_level 12
set settled {}
for {set round 0} {$round < 4} {incr round} {
  set mean [mean_arrival [get_pins -of_objects [all_registers] -filter is_register_clock==1]]
  set moved 0
  foreach entry $attached {
    lassign $entry name pin sinks
    if {$name in $settled} {
      continue
    }
    set sink_mean [mean_arrival [lmap sink $sinks {sta::find_pin $sink}]]
    if {$sink_mean eq ""} {
      utl::warn FLW 134 "No clock arrival under $name; it stays where it is."
      lappend settled $name
      continue
    }
    set target_arrival [expr {[string match clkbuf_sram_* $name] ? $mean - $sram_lead : $mean}]
    set offset [expr {$sink_mean - $target_arrival}]
    set iterm [[$block findInst $name] findITerm $pin]
    set net [$iterm getNet]
    if {[info exists before($name)]} {
      lassign $before($name) previous_net previous_offset
      if {abs($offset) > abs($previous_offset)} {
        dict incr attached_pins [$net getName] -1
        dict incr attached_pins [$previous_net getName]
        $iterm disconnect
        $iterm connect $previous_net
        lappend settled $name
        continue
      }
    }
    set target {}
    if {$offset > $half_level} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set target [[[$driver getInst] findITerm A] getNet]
      }
    } elseif {$offset < -$half_level} {
      lassign [[$iterm getInst] getLocation] x y
      set best 1e18
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {![$load isInputSignal] || ![string match clkbuf_* [$inst getName]]
            || [regexp {^clkbuf_(sram|gate)} [$inst getName]]} {
          continue
        }
        lassign [$inst getLocation] load_x load_y
        set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
        if {$distance < $best} {
          set best $distance
          set target [[$inst findITerm Y] getNet]
        }
      }
    }
    if {$target eq {} || ([dict exists $attached_pins [$target getName]]
        && [dict get $attached_pins [$target getName]] >= $attach_limit)} {
      lappend settled $name
      continue
    }
    dict incr attached_pins [$net getName] -1
    dict incr attached_pins [$target getName]
    set before($name) [list $net $offset]
    $iterm disconnect
    $iterm connect $target
    incr moved
  }
  utl::info FLW 132 [format "Balancing round %d: register mean %.1f ps, %d gates and SRAM buffers moved." \
    $round $mean $moved]

  # The timer keeps its old clock network after pins move by odb, and the gated registers then read
  # no arrival, so the constraints are read again.
  read_timing
  set_wire_rc -clock -layer [lindex $trunk_layers 0]
  estimate_parasitics -placement
  if {!$moved} {
    break
  }
}
report_clock_skew -setup
report_worst_slack -max
report_worst_slack -min

# hold misses by endpoint pin
set misses [dict create]
foreach pin [get_pins -of_objects [all_registers] -filter "direction==input"] {
  set slack [get_property $pin slack_min]
  if {$slack ne "" && $slack < 0} {
    set kind [expr {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]] ? "SRAM" : [get_property $pin name]}]
    dict incr misses $kind
  }
}
utl::info FLW 133 "Hold misses by endpoint pin before repair: $misses"

# Sign-off holds scan_en in both modes (0 in func, 1 in shift), so no hold check starts there, and its
# tree to the SE pins gets no hold repair here either.
set_false_path -hold -from [get_ports scan_en]
report_worst_slack -min

# repair at SS and FF
# Hold keeps a margin, because hold inside a block reads a few ps worse in flat timing at the top.
set hold_margin 8
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization $max_utilization

# The level's *xp* pattern also bars the HB delay cells, which take far fewer cells for a hold fix.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_R */HB*xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

write_stage 4_cts
set stage 4_cts
source $pnr_dir/report_stage.tcl
