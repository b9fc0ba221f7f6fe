# Gates, SRAM buffers and the register tree's root balanced against the targets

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

# Clock tree path of each hardened block's clock pins, the midpoint of its view's min and max (ps)
set block_tree_delays [dict map {key range} [block_tree_paths slow] {
  expr {([lindex $range 0] + [lindex $range 1]) / 2.0}
}]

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

# Target arrival of each clock's registers. Where a clock reaches hardened blocks, the target is the mean
# arrival at the blocks' own registers, their clock pin plus the tree inside, because the blocks are fixed.
proc clock_targets {} {
  set registers [dict create]
  set blocks [dict create]
  foreach pin [get_pins -of_objects [all_registers] -filter is_register_clock==1] {
    set clocks [get_property $pin clocks]
    set arrival [get_property $pin arrival_max_rise]
    if {![llength $clocks] || ![string is double -strict $arrival] || abs($arrival) >= 1e6} {
      continue
    }
    set clock [get_name [lindex $clocks 0]]
    set key "[get_property [get_cells -of_objects $pin] ref_name]/[get_property $pin lib_pin_name]"
    if {[dict exists $::block_tree_delays $key]} {
      dict lappend blocks $clock [expr {$arrival + [dict get $::block_tree_delays $key]}]
    } else {
      dict lappend registers $clock $arrival
    }
  }
  set targets [dict create]
  dict for {clock arrivals} [dict merge $registers $blocks] {
    dict set targets $clock [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  }
  return $targets
}

# Register tree nets that the buffer named can move to, each with the arrival at its driver and the
# driver's location. The buffer's own branch and the gate and SRAM buffers' branches are left out.
proc tree_nets {name} {
  set block [ord::get_db_block]
  set found [dict create]
  foreach clock [all_clocks] {
    set port [$block findBTerm [get_name $clock]]
    if {$port eq "NULL"} {
      continue
    }
    set nets [list [$port getNet]]
    for {set i 0} {$i < [llength $nets]} {incr i} {
      foreach iterm [[lindex $nets $i] getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]
            || [$inst getName] eq $name || [regexp {^clkbuf_(sram|gate)} [$inst getName]]} {
          continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} {
          continue
        }
        set arrival [get_property [sta::find_pin [$inst getName]/Y] arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) >= 1e6} {
          continue
        }
        lassign [$inst getLocation] x y
        if {[$output getName] ni $::block_branches} {
          dict set found [$output getName] [list $output $arrival $x $y]
        }
        lappend nets $output
      }
    }
  }
  return $found
}

# Nets of the branches that lead to hardened blocks' clock pins, up to the port buffers. Nothing else
# joins them, so the blocks stay balanced among themselves.
set block_branches {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [string match fake* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    while {$net ne "NULL" && [$net getName] ni $block_branches} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [string match clkbuf_port_* [[$driver getInst] getName]]
          || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      lappend block_branches [$net getName]
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
}

# With hardened blocks, a buffer that is off its target moves straight to the tree net whose arrival
# fits best, with a distance penalty, because a step of one level a round left the top's registers
# 100 ps and more off the blocks' mean. The register tree's root goes first and alone.
set search_tree [llength [env_list BLOCK_LIBS_SLOW]]
set clock_wire_um 60
set distance_weight 0.2
if {$search_tree} {
  repair_clock_nets -max_wire_length $clock_wire_um
  read_timing
  set_wire_rc -clock -layer [lindex $trunk_layers 0]
  estimate_parasitics -placement
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
}
set half_level 12
set move_reach 0
set settled {}
set balance_rounds [dict get {atu_slice 4 atu_top 12} $level]
source $pnr_dir/cts/rounds.tcl
if {$search_tree} {
  read_timing
  set_wire_rc -clock -layer [lindex $trunk_layers 0]
  estimate_parasitics -placement
}

# Long clock nets
# The gates and SRAM buffers hang on trunk nets up to 370 um long, whose pins then saw up to 155 ps of
# slew at the top. Their wires get buffers now, after the balancing.
if {$search_tree} {
  repair_clock_nets -max_wire_length $clock_wire_um
  read_timing
  set_wire_rc -clock -layer [lindex $trunk_layers 0]
  estimate_parasitics -placement
}

# late and early register groups
# The repair of long wires put up to two buffer levels above some register groups at the top, which
# then arrived up to 83 ps after the target (u_neighbor_bus.stage1_valid_q alone at the end of a 128 um
# branch). The last buffer of each group more than leaf_tolerance off its target moves like the gates,
# to a tree net driven within clock_wire_um of it, so that the repair has no long wire to buffer again.
if {$search_tree} {
  set leaf_tolerance 20
  set move_reach $clock_wire_um
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  set targets [clock_targets]
  set attached {}
  foreach inst [insts_of BUF*] {
    set output [[$inst findITerm Y] getNet]
    if {[regexp {^clkbuf_(sram|gate|block|port|regs)} [$inst getName]] || $output eq "NULL"
        || [$output getSigType] ne "CLOCK" || [$output getName] in $block_branches} {
      continue
    }
    set sinks {}
    foreach iterm [$output getITerms] {
      set sink "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]
          && [sta::find_pin $sink] ne "" && [get_property [sta::find_pin $sink] is_register_clock]} {
        lappend sinks $sink
      }
    }
    if {![llength $sinks]} {
      continue
    }
    set clock [get_name [lindex [get_property [sta::find_pin [lindex $sinks 0]] clocks] 0]]
    set sink_mean [mean_arrival [lmap sink $sinks {sta::find_pin $sink}]]
    if {$sink_mean ne "" && abs($sink_mean - [dict get $targets $clock]) > $leaf_tolerance} {
      lappend attached [list [$inst getName] A $sinks $clock]
    }
  }
  utl::info FLW 137 "[llength $attached] register groups more than $leaf_tolerance ps off their target."
  set settled {}
  source $pnr_dir/cts/rounds.tcl
  read_timing
  set_wire_rc -clock -layer [lindex $trunk_layers 0]
  estimate_parasitics -placement
}

# Tree buffers left without a load
# The long-wire repair above puts buffers on trunk nets before the rounds, and a round that moves a gate
# or an SRAM buffer off such a net can leave the buffer under it driving nothing: run Q's top kept six
# (wire37195, wire37200, max_length37203, wire37204, wire37210 and wire37213, without loads from 4_cts.odb
# on), which the clock layer check counts as misses. They go, and so does a buffer that drove only them.
# The tree's dummy loads (clkload*) have no output net by design and stay. In trial dangle on run Q's
# 4_cts.odb the six went and nothing else, and the stage's setup read 4.4 ps against 5.8 ps before at
# placement parasitics, since their input pins no longer load the branches above.
set unloaded {}
while {1} {
  set found {}
  foreach inst [insts_of BUF*] {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {[string match clkload* [$inst getName]] || $input eq "NULL" || [$input getSigType] ne "CLOCK"} {
      continue
    }
    if {$output ne "NULL" && ([llength [$output getBTerms]]
        || [llength [lsearch -all -inline -not [lmap iterm [$output getITerms] {$iterm isInputSignal}] 0]])} {
      continue
    }
    lappend found $inst
  }
  if {![llength $found]} {
    break
  }
  foreach inst $found {
    lappend unloaded [$inst getName]
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
  }
}
if {[llength $unloaded]} {
  utl::info FLW 144 "Clock tree buffers without a load removed: [join $unloaded {, }]."
  read_timing
  set_wire_rc -clock -layer [lindex $trunk_layers 0]
  estimate_parasitics -placement
}
