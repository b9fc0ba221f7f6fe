# Earliest change at each hardened block's input pins and the mean early clock arrival of that block's
# registers, in the flat session of flat_design.tcl (one mode and one corner). OWN_BLOCKS: the block
# instances. Writes means.tsv (instance, registers, mean early arrival) and pins.tsv (instance, pin,
# driver, earliest arrival at the driver's output, "constant" for a tie cell, or "none" where no arrival
# reaches it).
source [file join [file dirname [info script]] flat_design.tcl]
if {![info exists ::env(OWN_BLOCKS)]} {
  error "OWN_BLOCKS is not set"
}
sta::worst_slack_cmd max

# The earliest of the rise and fall arrivals of one side, or {} where none is timed.
proc own_arrival {pin side} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin arrival_${side}_$edge]
    if {[string is double -strict $value] && abs($value) < 1e20} {
      lappend values $value
    }
  }
  return $values
}

set means [open $::env(OWN_OUT)/means.tsv w]
set pins [open $::env(OWN_OUT)/pins.tsv w]
set blocks 0
set inputs 0
foreach instance $::env(OWN_BLOCKS) {
  if {[get_cells -quiet $instance] eq ""} {
    error "no instance $instance in the flat design"
  }
  set sum 0.0
  set count 0
  foreach clock_pin [sta::all_registers -clock_pins] {
    if {![string match $instance/* [get_full_name $clock_pin]]} {
      continue
    }
    set early [own_arrival $clock_pin min]
    if {![llength $early]} {
      continue
    }
    set sum [expr {$sum + [tcl::mathfunc::min {*}$early]}]
    incr count
  }
  if {$count == 0} {
    error "$instance: no register with a clock arrival"
  }
  puts $means "$instance\t$count\t[expr {$sum / $count}]"
  incr blocks
  foreach pin [get_pins $instance/*] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set driver ""
    set early {}
    set constant 0
    if {$net ne ""} {
      set iterator [$net connected_pin_iterator]
      set leaves {}
      while {[$iterator has_next]} {
        lappend leaves [$iterator next]
      }
      $iterator finish
      set constant 0
      foreach leaf $leaves {
        if {[$leaf is_leaf] && [get_property $leaf direction] eq "output"} {
          set driver [get_full_name $leaf]
          set early [own_arrival $leaf min]
          # a tie cell: a driver without inputs
          set constant 1
          foreach other [get_pins -quiet -of_objects [$leaf instance]] {
            if {[get_property $other direction] eq "input"} {
              set constant 0
            }
          }
        }
      }
      if {$driver eq ""} {
        foreach port [get_ports -quiet -of_objects $net] {
          set driver [get_full_name $port]
          set early [own_arrival $port min]
        }
      }
    }
    if {$driver eq ""} {
      set driver none
    }
    set name [string range [get_full_name $pin] [string length $instance/] end]
    if {[llength $early]} {
      puts $pins "$instance\t$name\t$driver\t[tcl::mathfunc::min {*}$early]"
    } elseif {$driver ne "none" && $constant} {
      puts $pins "$instance\t$name\t$driver\tconstant"
    } else {
      puts $pins "$instance\t$name\t$driver\tnone"
    }
    incr inputs
  }
}
close $means
close $pins
puts $results "blocks $blocks"
puts $results "input_pins $inputs"
close $results
