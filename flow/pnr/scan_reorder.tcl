# Scan chains reordered by clock leaf, once the tree is built
#
# The chains keep their flops, ends and blocks. Inside each chain the flops of one leaf net follow each
# other, so a link crosses leaves only where a chain moves on to the next one. Links between leaves took
# hold buffers on about every other one: in run B they were 1,478 of the slice's 1,919.

set block [ord::get_db_block]
source [file join [file dirname [info script]] scan_procs.tcl]

proc leaf_net {inst} {
  set net [[$inst findITerm CLK] getNet]
  expr {$net eq "NULL" ? "" : [$net getName]}
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Nearest flop first inside a leaf, then the leaf whose nearest flop is closest. The last flop's leaf
# comes last and ends on it, because the chain's output runs from there to its port or its next block.
proc order_by_leaf {flops} {
  set leaves [dict create]
  set where [dict create]
  foreach inst $flops {
    dict lappend leaves [leaf_net $inst] $inst
    dict set where $inst [centre $inst]
  }
  set last [lindex $flops end]
  set last_leaf [leaf_net $last]
  set here [dict get $where [lindex $flops 0]]
  set leaf [leaf_net [lindex $flops 0]]
  set order {}
  while {[dict size $leaves]} {
    set left [dict get $leaves $leaf]
    dict unset leaves $leaf
    if {$leaf eq $last_leaf} {
      set left [lsearch -all -inline -not -exact $left $last]
    }
    while {[llength $left]} {
      set best 0
      set best_distance inf
      for {set k 0} {$k < [llength $left]} {incr k} {
        set d [distance $here [dict get $where [lindex $left $k]]]
        if {$d < $best_distance} {
          set best $k
          set best_distance $d
        }
      }
      set inst [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend order $inst
      set here [dict get $where $inst]
    }
    set best_distance inf
    dict for {name members} $leaves {
      if {$name eq $last_leaf && [dict size $leaves] > 1} {
        continue
      }
      foreach inst $members {
        set d [distance $here [dict get $where $inst]]
        if {$d < $best_distance} {
          set leaf $name
          set best_distance $d
        }
      }
    }
  }
  if {[lsearch -exact $order $last] < 0} {
    lappend order $last
  }
  return $order
}

# chains as stitched
set chains [dict create]
set stream [open $build_dir/3_place_scan_chains.tsv]
foreach line [split [read $stream] "\n"] {
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  lassign [split $line "\t"] chain position element kind
  dict lappend chains $chain [list $element $kind]
}
close $stream

set chain_file [open $build_dir/scan_chains.tsv w]
puts $chain_file "# Scan in first, names as in the netlist. Every flop passes its scan input on inverted (QN),"
puts $chain_file "# and a block element is that block's own chain of the same number."
puts $chain_file "# chain\tposition\telement\tkind"
set crossings_before 0
set crossings_after 0
dict for {chain elements} $chains {
  set position 0
  set flops {}
  foreach entry $elements {
    lassign $entry name kind
    if {$kind eq "block"} {
      puts $chain_file "$chain\t$position\t$name\tblock"
      incr position
    } else {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
      if {$inst eq "NULL"} {
        set inst [$block findInst $name]
      }
      if {$inst eq "NULL"} {
        utl::error FLW 160 "Scan chain $chain names $name, which is not in the design."
      }
      lappend flops $inst
    }
  }
  if {![llength $flops]} {
    continue
  }

  set order [order_by_leaf $flops]
  if {[llength $order] > 1 && [is_first_sync_stage [lindex $order end]]} {
    set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
  }
  for {set k 1} {$k < [llength $flops]} {incr k} {
    incr crossings_before [expr {[leaf_net [lindex $flops $k]] ne [leaf_net [lindex $flops $k-1]]}]
    incr crossings_after [expr {[leaf_net [lindex $order $k]] ne [leaf_net [lindex $order $k-1]]}]
  }

  # The chain's input net stays.
  set net [[[lindex $flops 0] findITerm SI] getNet]
  foreach inst $order {
    move_input [$inst findITerm SI] $net
    set net [output_net [$inst findITerm QN]]
    puts $chain_file "$chain\t$position\t[string map {\\ {}} [$inst getName]]\tflop"
    incr position
  }

  # The last flop stays, so the chain's output path is not touched. Moving a buffer on that path had
  # rewired the functional loads that share it (three u_queue registers in a trial).
  if {[lindex $order end] ne [lindex $flops end]} {
    utl::error FLW 162 "Chain $chain no longer ends on its last flop."
  }
}
close $chain_file
utl::info FLW 161 "Scan links between clock leaves: $crossings_before before reordering, $crossings_after after."

# The edits leave the estimated parasitics stale.
estimate_parasitics -placement
