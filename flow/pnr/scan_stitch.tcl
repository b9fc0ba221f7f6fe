# Stitch the scan chains by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] scan_procs.tcl]

# Columns of equal count, each walked in bands from one end to the other, alternating across.
proc order_chains {flops count direction band} {
  set by_x [lsort -integer -index 1 [lmap inst $flops {list $inst {*}[centre $inst]}]]
  set total [llength $by_x]
  set chains {}
  for {set c 0} {$c < $count} {incr c} {
    set column [lrange $by_x [expr {$c * $total / $count}] [expr {($c + 1) * $total / $count - 1}]]
    set rows {}
    foreach entry $column {
      lassign $entry inst x y
      set key [expr {$direction eq "south" ? -($y / $band) : $y / $band}]
      dict lappend rows $key $entry
    }
    set order {}
    set flip 0
    foreach key [lsort -integer [dict keys $rows]] {
      set row [lsort -integer -index 1 [dict get $rows $key]]
      if {$flip} {
        set row [lreverse $row]
      }
      set flip [expr {!$flip}]
      lappend order {*}[lmap entry $row {lindex $entry 0}]
    }
    lappend chains $order
  }
  return $chains
}

# Bands from one end to the other, each split by x into equal parts, one a chain. Every chain then
# crosses the whole length in a narrow strip, also where a macro leaves part of the width empty, and
# no link jumps across the macro.
proc order_chains_by_band {flops count direction band} {
  set rows {}
  foreach inst $flops {
    lassign [centre $inst] x y
    set key [expr {$direction eq "south" ? -($y / $band) : $y / $band}]
    dict lappend rows $key [list $inst $x $y]
  }
  set chains [lrepeat $count {}]
  set flip 0
  set offset 0
  foreach key [lsort -integer [dict keys $rows]] {
    set row [lsort -integer -index 1 [dict get $rows $key]]
    set total [llength $row]
    for {set c 0} {$c < $count} {incr c} {
      set first [expr {($c * $total + $offset) / $count}]
      set last [expr {(($c + 1) * $total + $offset) / $count - 1}]
      set part [lrange $row $first $last]
      if {$flip} {
        set part [lreverse $part]
      }
      lset chains $c [concat [lindex $chains $c] [lmap entry $part {lindex $entry 0}]]
    }
    set flip [expr {!$flip}]
    set offset [expr {($offset + $total) % $count}]
  }
  return $chains
}

# scan flops by clock domain
set scan_flops [dict create]
set domain_of [dict create]
foreach {clock count} $scan_chains {
  set flops {}
  foreach cell [all_registers -clock $clock -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match "SDFH*" [[$inst getMaster] getName]]} {
      if {[dict exists $domain_of [$inst getName]]} {
        utl::error FLW 121 "[$inst getName] is clocked by both [dict get $domain_of [$inst getName]] and $clock."
      }
      dict set domain_of [$inst getName] $clock
      lappend flops $inst
    }
  }
  dict set scan_flops $clock $flops
}
foreach inst [insts_of SDFH*] {
  if {![dict exists $domain_of [$inst getName]]} {
    utl::error FLW 122 "Scan flop [$inst getName] is in no listed clock domain."
  }
}

# A pin is on scan_en when its net comes from the port, through buffers or not.
proc from_port {net port} {
  while {$net ne "NULL"} {
    if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $port] >= 0} {
      return 1
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  return 0
}

# order and connect
set scan_enable [port_net scan_en]
set chain_file [open $build_dir/scan_chains.tsv w]
puts $chain_file "# Scan in first, names as in the netlist. Every flop passes its scan input on inverted (QN),"
puts $chain_file "# and a block element is that block's own chain of the same number."
puts $chain_file "# chain\tposition\telement\tkind"
set chain 0
foreach {clock count} $scan_chains {
  set order_proc [expr {[info exists scan_split] && $scan_split eq "band" ? "order_chains_by_band" : "order_chains"}]
  foreach order [$order_proc [dict get $scan_flops $clock] $count $scan_direction [expr {round(4.32 * $dbu)}]] {
    if {[llength $order] > 1 && [is_first_sync_stage [lindex $order end]]} {
      set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
    }
    # The blocks come first, on the nets that the RTL gives them, so that their inputs stay as
    # synthesized and the equivalence check compares them. The level's own flops follow.
    set net [port_net "scan_in\[$chain\]"]
    set position 0
    if {$clock eq "core_clk"} {
      foreach name $scan_blocks {
        set inst [$block findInst $name]
        move_input [block_pin $inst "scan_in\[$chain\]"] $net
        set enable_pin [block_pin $inst scan_en]
        if {![from_port [$enable_pin getNet] scan_en]} {
          move_input $enable_pin $scan_enable
        }
        set net [output_net [block_pin $inst "scan_out\[$chain\]"]]
        puts $chain_file "$chain\t$position\t$name\tblock"
        incr position
      }
    }
    foreach inst $order {
      move_input [$inst findITerm SI] $net
      move_input [$inst findITerm SE] $scan_enable
      set net [output_net [$inst findITerm QN]]
      puts $chain_file "$chain\t$position\t[string map {\\ {}} [$inst getName]]\tflop"
      incr position
    }
    drive_port "scan_out\[$chain\]" $net
    utl::info FLW 123 "Chain $chain ($clock): $position elements."
    incr chain
  }
}
close $chain_file
# The tree's stage reorders the chains from this copy, so that it can run again on the same placement.
file copy -force $build_dir/scan_chains.tsv $build_dir/3_place_scan_chains.tsv

# Clock gates must pass the clock in shift, so every ICG's SE is on scan_en.
foreach inst [insts_of ICG*] {
  set se [$inst findITerm SE]
  if {![from_port [$se getNet] scan_en]} {
    utl::warn FLW 124 "[$inst getName] SE moved to scan_en."
    move_input $se $scan_enable
  }
}
