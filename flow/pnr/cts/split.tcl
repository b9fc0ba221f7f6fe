# Clock loads in groups by location, and a clock driver copied to take half of its loads

# Sinks in groups by location: a few rounds of k-means, each group of about equal size. Returns the
# members of each group, as indices into points, and the group centres. The first centres are spread
# along x by default. With seeding "apart", the first centre is the median along x and each further one
# the sink farthest from the centres so far, so that an outlying cluster of sinks gets a centre of its own.
proc location_groups {points groups {seeding along_x}} {
  set order [lsort -integer -index 0 $points]
  set centres {}
  if {$seeding eq "apart"} {
    lappend centres [lindex $order [expr {[llength $order] / 2}]]
    while {[llength $centres] < $groups} {
      set farthest -1
      foreach point $points {
        set nearest 1e18
        foreach centre $centres {
          set distance [expr {abs([lindex $point 0] - [lindex $centre 0]) + abs([lindex $point 1] - [lindex $centre 1])}]
          set nearest [expr {min($nearest, $distance)}]
        }
        if {$nearest > $farthest} {
          set farthest $nearest
          set seed $point
        }
      }
      lappend centres $seed
    }
  } else {
    for {set k 0} {$k < $groups} {incr k} {
      lappend centres [lindex $order [expr {(2 * $k + 1) * [llength $order] / (2 * $groups)}]]
    }
  }
  set capacity [expr {([llength $points] + $groups - 1) / $groups + 2}]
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
  list $members $centres
}

# A copy of a net's driver, with the same inputs, takes the loads of one of two location groups. Each
# driver stands in the middle of its group. ::splits numbers the copies, and tag names them. Clock nets
# by default; the routed ECO also splits data nets whose driver is at its largest size.
set splits 0
proc split_driver {net tag {net_prefix clknet} {sig_type CLOCK}} {
  set block [ord::get_db_block]
  set driver [[$net getFirstOutput] getInst]
  set output [[[$net getFirstOutput] getMTerm] getName]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  lassign [location_groups [lmap iterm $loads {[$iterm getInst] getLocation}] 2] members centres
  set copy [odb::dbInst_create $block [$driver getMaster] [$driver getName]_${tag}[incr ::splits]]
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  set copy_net [odb::dbNet_create $block ${net_prefix}_${tag}_$::splits]
  $copy_net setSigType $sig_type
  [$copy findITerm $output] connect $copy_net
  foreach index [lindex $members 1] {
    set iterm [lindex $loads $index]
    $iterm disconnect
    $iterm connect $copy_net
  }
  $driver setLocation {*}[lindex $centres 0]
  $copy setLocation {*}[lindex $centres 1]
  $copy setPlacementStatus PLACED
}

# A repeater at the centre of a clock net's loads takes all of them, so that the driver sees one load
# at the end of the wire.
proc repeat_loads {net master tag} {
  set block [ord::get_db_block]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_${tag}[incr ::splits]]
  set repeater_net [odb::dbNet_create $block clknet_${tag}_$::splits]
  $repeater_net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $repeater_net
  }
  [$repeater findITerm A] connect $net
  [$repeater findITerm Y] connect $repeater_net
  $repeater setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
  $repeater setPlacementStatus PLACED
}

# A buffer at the centre of the location group of a net's loads that lies farther from its driver takes
# that group, so that the driver's own input nets stay as they are. The routed ECO uses it on data nets
# whose driver's copy would lengthen the nets before it.
proc buffer_far_group {net master tag {net_prefix net} {sig_type SIGNAL}} {
  set block [ord::get_db_block]
  set driver [[$net getFirstOutput] getInst]
  lassign [$driver getLocation] driver_x driver_y
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  lassign [location_groups [lmap iterm $loads {[$iterm getInst] getLocation}] 2] members centres
  set far 0
  set farthest -1
  for {set k 0} {$k < 2} {incr k} {
    lassign [lindex $centres $k] x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance > $farthest} {
      set farthest $distance
      set far $k
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] [$driver getName]_${tag}[incr ::splits]]
  set buffer_net [odb::dbNet_create $block ${net_prefix}_${tag}_$::splits]
  $buffer_net setSigType $sig_type
  foreach index [lindex $members $far] {
    set iterm [lindex $loads $index]
    $iterm disconnect
    $iterm connect $buffer_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffer_net
  $buffer setLocation {*}[lindex $centres $far]
  $buffer setPlacementStatus PLACED
  return $buffer
}
