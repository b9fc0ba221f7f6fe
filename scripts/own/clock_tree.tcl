# Clock tree pins, their slew and the clock arrival at every register of the flat top, one mode and corner

source [file join [file dirname [info script]] flat_design.tcl]
sta::worst_slack_cmd max

# Each clock is followed from its source through wires and combinational arcs, which include the clock
# gates' CLK to GCLK, and stops at the clock pins of registers and macros. The walk goes by the timing
# graph, not by the clocks that reach a pin, so gates held open by case analysis don't hide their fanout.
proc edge_roles {pin} {
  set roles {}
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    lappend roles [list [$edge role] [[$edge to] pin]]
  }
  $edges finish
  return $roles
}

proc walk_tree {clock source} {
  upvar #0 tree_pins tree_pins
  set pending [list $source]
  while {[llength $pending]} {
    set pin [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set name [get_full_name $pin]
    if {[dict exists $tree_pins $name]} {
      continue
    }
    # A clock pin of a register launches data or only checks it, as a register file's write clock does.
    set roles [edge_roles $pin]
    set launches [expr {[lsearch -index 0 $roles "Reg Clk to Q"] >= 0 || [lsearch -index 0 $roles "Latch En to Q"] >= 0}]
    set checks [expr {[lsearch -index 0 $roles setup] >= 0 || [lsearch -index 0 $roles hold] >= 0}]
    set passes [expr {[lsearch -index 0 $roles combinational] >= 0}]
    set sink [expr {$launches || ($checks && !$passes)}]
    set instance [$pin instance]
    if {$pin eq $source} {
      set kind source
    } elseif {[$pin is_top_level_port]} {
      set kind port
    } elseif {$sink} {
      set kind [expr {[string match fake* [[$instance cell] name]] ? "macro" : "register"}]
    } elseif {[string match ICG* [[$instance cell] name]]} {
      set kind gate
    } else {
      set kind cell
    }
    dict set tree_pins $name [list $clock $kind $pin]
    if {$sink} {
      continue
    }
    foreach entry $roles {
      lassign $entry role to
      if {$role in {wire combinational}} {
        lappend pending $to
      }
    }
  }
}

set tree_pins [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    walk_tree [get_name $clock] $source
  }
}

proc arrival {pin side} {
  set value [get_property $pin arrival_${side}_rise]
  if {![string is double -strict $value]} {
    return nan
  }
  return $value
}

# slew at every tree pin, and arrivals with the SDC's derates
set stream [open $::env(OWN_OUT)/tree.tsv w]
dict for {name entry} $tree_pins {
  lassign $entry clock kind pin
  puts $stream [join [list $clock $kind $name [get_property $pin slew_max] [arrival $pin max] [arrival $pin min]] \t]
}
close $stream

# arrivals as the tree gives them, without OCV or aging derates
unset_timing_derate
sta::worst_slack_cmd max
set stream [open $::env(OWN_OUT)/arrival.tsv w]
dict for {name entry} $tree_pins {
  lassign $entry clock kind pin
  if {$kind in {source register macro}} {
    puts $stream [join [list $clock $kind $name [arrival $pin max] [arrival $pin min]] \t]
  }
}
close $stream

puts $results "tree_pins [dict size $tree_pins]"
close $results
