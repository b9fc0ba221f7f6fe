# SRAMs and clock gates back on the register tree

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
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]
          || [string match clkbuf_port_* [[$driver getInst] getName]]} {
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


# Each SRAM gets its own buffer beside its clock pins, at the depth of the last-level buffers.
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
  lappend attached [list [$buffer getName] A [lmap pin $pins {string cat $name / [lindex $pin 0]}] \
    [dict get $root_clocks [lindex $pins 0 1]]]
}

# A gate drives up to gate_fanout registers itself. One with more, or with registers spread wider than
# gate_span, is cloned, and each copy drives one group of registers from the middle of the group, at the
# depth of a single gate. Left as placed, a gate drove 15 registers over up to 79 um from 60 um away, and
# their clock pins saw 98 ps of slew at SS. Buffers under the gate instead moved the gates a level up the
# tree, and their enables missed setup by 66 ps. A gate that would need more than clone_limit copies
# drives a last-level buffer for each group of buffer_fanout registers, and one with more than three
# groups drives them through a buffer of its own. A gate and the buffer that feeds it take a little less
# than two buffer levels, so the buffer hangs two levels above the registers, one higher for each buffer
# level under the gate. A gate that drives registers is an ICGx5, whose clock pin loads the tree less
# than half as much as the ICGx8DC that drives buffers.
set gate_fanout 8
set gate_span [ord::microns_to_dbu 25]
set clone_limit 4
set buffer_fanout 16
set group_span [expr {2 * $gate_span}]
set gate_depths [dict create]
set clones 0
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
  set points [lmap iterm $sinks {[$iterm getInst] getLocation}]
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set spread [expr {max([lindex $xs end] - [lindex $xs 0], [lindex $ys end] - [lindex $ys 0])}]
  set copies [expr {max(([llength $sinks] + $gate_fanout - 1) / $gate_fanout, $spread / $gate_span + 1)}]
  lassign [$gate getLocation] gate_x gate_y
  set suffix [string map {. _ \\ {} [ {} ] {}} $name]

  # gate copies, each beside its own registers
  if {$copies <= $clone_limit} {
    set master [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
    lassign [location_groups $points $copies] members centres
    for {set k 0} {$k < $copies} {incr k} {
      set group [lindex $members $k]
      if {![llength $group]} {
        continue
      }
      if {$k == 0} {
        set copy $gate
        $copy swapMaster $master
      } else {
        set copy [odb::dbInst_create $block $master ${name}_copy$k]
        foreach iterm [$gate getITerms] {
          set pin [[$iterm getMTerm] getName]
          if {[$iterm isInputSignal] && $pin ne "CLK" && [$iterm getNet] ne "NULL"} {
            [$copy findITerm $pin] connect [$iterm getNet]
          }
        }
        set net [odb::dbNet_create $block clknet_gate_${suffix}_copy$k]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach index $group {
          set iterm [lindex $sinks $index]
          $iterm disconnect
          $iterm connect $net
        }
        incr clones
      }
      $copy setLocation {*}[lindex $centres $k]
      $copy setPlacementStatus PLACED
      dict set gate_depths [$copy getName] \
        [list 1 $root [lmap index $group {string cat [[[lindex $sinks $index] getInst] getName] / CLK}]]
    }
    continue
  }

  # buffers under the gate
  # The groups are seeded apart, and one more group is taken, up to two, while a group spans more than
  # group_span. A gate that placement left more than group_span from its registers' mean moves there,
  # since its enable has the slack and its clock wire would take the tree's slew rounds. In run I the
  # wk_ gate of the slice stood 102 um from its 39 registers (36 at the east edge, 3 beside the gate),
  # one group joined both ends, and the slew rounds put three repeaters on its branch: its registers
  # arrived 69 ps after the port registers' mean at SS, 47 ps allowed (its enable had 265 ps of slack).
  set groups [expr {([llength $sinks] + $buffer_fanout - 1) / $buffer_fanout}]
  dict set gate_depths $name [list 2 $root [lmap iterm $sinks {string cat [[$iterm getInst] getName] / CLK}]]
  $gate swapMaster [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_SL]
  for {set extra 0} {1} {incr extra} {
    lassign [location_groups $points $groups apart] members centres
    set widest 0
    foreach group $members {
      set group_xs [lsort -integer [lmap index $group {lindex $points $index 0}]]
      set group_ys [lsort -integer [lmap index $group {lindex $points $index 1}]]
      if {[llength $group]} {
        set widest [expr {max($widest, [lindex $group_xs end] - [lindex $group_xs 0],
          [lindex $group_ys end] - [lindex $group_ys 0])}]
      }
    }
    if {$widest <= $group_span || $extra == 2} {
      break
    }
    incr groups
  }
  set mean_x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set mean_y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  if {abs($mean_x - $gate_x) + abs($mean_y - $gate_y) > $group_span} {
    utl::info FLW 139 [format "Clock gate %s moved %.1f um to its registers' mean." $name \
      [ord::dbu_to_microns [expr {abs($mean_x - $gate_x) + abs($mean_y - $gate_y)}]]]
    set gate_x $mean_x
    set gate_y $mean_y
    $gate setLocation $gate_x $gate_y
    $gate setPlacementStatus PLACED
  }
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
utl::info FLW 136 "$clones clock gate copies added."

# Gates of one depth and one root net within gate_reach of each other share a clock buffer, so a tree
# net takes one pin for each cluster of gates rather than one for each gate. A cluster of the deeper
# gates, ICGx8DC with 2.7 times the clock pin load of an ICGx5, takes half as many, because eight of them
# gave 56 ps of slew.
set gate_reach [ord::microns_to_dbu 15]
set gate_cluster_size {1 8 2 4 3 4}
set pending [dict keys $gate_depths]
set cluster 0
while {[llength $pending]} {
  set seed [lindex $pending 0]
  lassign [dict get $gate_depths $seed] depth root
  lassign [[$block findInst $seed] getLocation] seed_x seed_y
  set members {}
  foreach name $pending {
    lassign [[$block findInst $name] getLocation] x y
    lassign [dict get $gate_depths $name] member_depth member_root
    if {$member_depth == $depth && $member_root eq $root
        && [llength $members] < [dict get $gate_cluster_size $depth]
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
  lappend attached [list [$buffer getName] A $sinks [dict get $root_clocks $root]]
  incr cluster
}
utl::info FLW 131 "[dict size $sram_clocks] SRAMs and [dict size $gate_depths] clock gates in $cluster clusters joined the register tree."

detailed_placement
global_connect
