# Clock wires of one level's routed layout by layer, trunk nets apart from leaf nets

source [file join [file dirname [info script]] read_layout.tcl]

set tech [ord::get_db_tech]
set lowest 99
foreach name $::env(OWN_TRUNK_LAYERS) {
  set lowest [expr {min($lowest, [[$tech findLayer $name] getRoutingLevel])}]
}

# Buffers, inverters and clock gates pass the clock on, and every other pin that the clock reaches is a
# sink. A trunk net is one with a buffer, inverter or gate among its loads, so a net that feeds a cloned
# clock gate beside its registers is a trunk too. Only a last-level net, whose loads are all sinks, is
# a leaf.
proc passes {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master] && $pin eq "A"} {
    return Y
  }
  if {[string match ICG* $master] && $pin eq "CLK"} {
    return GCLK
  }
  return ""
}

set nets [dict create]
foreach clock $::env(OWN_CLOCKS) {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "no clock port $clock"
  }
  set pending [list [$port getNet]]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $nets [$net getName]]} {
      continue
    }
    set tree_loads 0
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        continue
      }
      # The tree's dummy loads (clkload) are inverters with no output net, so they are sinks.
      set output [passes $iterm]
      set next [expr {$output eq "" ? "NULL" : [[[$iterm getInst] findITerm $output] getNet]}]
      if {$next eq "NULL"} {
        incr sinks
        continue
      }
      incr tree_loads
      lappend pending $next
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        incr sinks
      }
    }
    dict set nets [$net getName] [list $clock [expr {$tree_loads ? "trunk" : "leaf"}] $net $tree_loads $sinks]
  }
}

# wire segments by layer, from the router's encoded paths
set lengths [open $::env(OWN_OUT)/nets.tsv w]
set below [open $::env(OWN_OUT)/below.tsv w]
set unrouted 0
set dangling 0
dict for {name entry} $nets {
  lassign $entry clock class net tree_loads sinks
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {$tree_loads + $sinks} {
      incr unrouted
    } else {
      incr dangling
    }
    puts $lengths [join [list $name $clock $class $tree_loads $sinks - 0] \t]
    continue
  }
  set per_layer [dict create]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    set layer [$decoder getLayer]
    if {$op == $odb::dbWireDecoder_PATH} {
      set previous {}
    } elseif {$op in [list $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set previous [$decoder getPoint]
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [$decoder getPoint]
      if {[llength $previous] == 2} {
        set length [um [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]]
        set layer_name [$layer getName]
        if {![dict exists $per_layer $layer_name]} {
          dict set per_layer $layer_name 0.0
        }
        dict set per_layer $layer_name [expr {[dict get $per_layer $layer_name] + $length}]
        if {$class eq "trunk" && [$layer getRoutingLevel] < $lowest && $length > 0} {
          puts $below [join [list $name [$layer getName] $length {*}[lmap value [concat $previous $point] {um $value}]] \t]
        }
      }
      set previous $point
    }
  }
  if {![dict size $per_layer]} {
    puts $lengths [join [list $name $clock $class $tree_loads $sinks - 0] \t]
  }
  dict for {layer length} $per_layer {
    puts $lengths [join [list $name $clock $class $tree_loads $sinks $layer $length] \t]
  }
}
close $lengths
close $below

puts $results "clock_nets [dict size $nets]"
puts $results "unrouted_nets $unrouted"
puts $results "dangling_nets $dangling"
puts $results "lowest_trunk_level $lowest"
close $results
