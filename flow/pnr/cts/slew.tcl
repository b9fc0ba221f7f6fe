# Clock slew at SS

# Nothing after the tree builder repairs the slew of clock nets, and the balancing hangs gates and SRAM
# buffers on nets far from their driver (114 ps at SS on three gate buffers hung on a first-level net of
# the slice). Each tree net whose pins see more than slew_target at SS first gets a BUFx16f driver, if a
# smaller buffer drives it (repair_clock_nets puts BUFx4f and BUFx6f on long wires). A net with a BUFx16f
# or a gate driver and at least split_loads loads gets a copy of its driver, with the same inputs. The
# loads are split in two groups by location and each driver stands in the middle of its group, so the
# arrivals below stay within a few ps. Split into single loads, each driver moved onto its load and its
# own input wire grew instead (97 ps). A net with a BUFx16f driver and fewer loads gets a BUFx16f at the
# centre of its loads. A split can lengthen the net above it, so the rounds go on until no net is over.
# The target leaves 10 ps of the 50 ps limit for the routed wires. The net of a clock port's buffer
# keeps its driver, which stands beside the port: where it is over and has more than one load, a repeater
# at the centre of its loads takes them all, once, and adds one level to every register. Splits of the
# register tree's root had hung six copies spread over 119 by 68 um on it in a trial (164 ps).
set slew_target 40
set split_loads 3
set strong_buffer BUFx16f_ASAP7_75t_SL
set split_rounds 8
if {![info exists port_repeated]} {
  set port_repeated {}
}

for {set round 0} {$round < $split_rounds} {incr round} {
  set over {}
  foreach clock [all_clocks] {
    set port [$block findBTerm [get_name $clock]]
    if {$port eq "NULL"} {
      continue
    }
    set nets [list [$port getNet]]
    for {set i 0} {$i < [llength $nets]} {incr i} {
      set net [lindex $nets $i]
      set worst 0
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        incr loads
        set inst [$iterm getInst]
        set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin ne ""} {
          set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^(BUF|INV)} $master] && $pin eq "A"} {
          set next [[$inst findITerm Y] getNet]
        } elseif {[string match ICG* $master] && $pin eq "CLK"} {
          set next [[$inst findITerm GCLK] getNet]
        } else {
          continue
        }
        if {$next ne "NULL"} {
          lappend nets $next
        }
      }
      set driver [$net getFirstOutput]
      if {$worst > $slew_target && $driver ne "NULL" && [$net getName] ni $block_branches
          && (![string match clkbuf_port_* [[$driver getInst] getName]]
              || ([$net getName] ni $port_repeated && $loads > 1))} {
        lappend over $net
      }
    }
  }
  if {![llength $over]} {
    break
  }
  foreach net $over {
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if {[string match clkbuf_port_* [$driver getName]]} {
      lappend port_repeated [$net getName]
      repeat_loads $net $strong_buffer repeat
    } elseif {[string match BUF* $master] && $master ne $strong_buffer} {
      $driver swapMaster [[ord::get_db] findMaster $strong_buffer]
    } elseif {[llength [$net getITerms]] > $split_loads} {
      split_driver $net split
    } elseif {![string match clkbuf_repeat* [$driver getName]]} {
      repeat_loads $net $strong_buffer repeat
    }
  }
  utl::info FLW 138 "Slew round $round: [llength $over] clock nets over $slew_target ps at SS."
  detailed_placement
  read_timing
  set_wire_rc -clock -layer [lindex $trunk_layers 0]
  estimate_parasitics -placement
}
