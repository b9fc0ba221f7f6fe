# Cell counts of a synthesized level: tclsh scripts/cell_counts.tcl LEVEL STAT_JSON [MAX_SLVT_PCT]
package require json

lassign $argv level stat_file max_slvt_pct
set fd [open $stat_file]
set stat [json::json2dict [read $fd]]
close $fd
set cells [dict get $stat design num_cells_by_type]

foreach key {standard macros blocks flops clock_gates buffers_ties L R SL} {
  set count($key) 0
}
foreach {type number} $cells {
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $type -> flavour]} {
    if {[string match fake* $type]} {
      incr count(macros) $number
    } else {
      incr count(blocks) $number
    }
    continue
  }
  incr count(standard) $number
  incr count($flavour) $number
  if {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $type]} {
    incr count(flops) $number
  } elseif {[string match ICG* $type]} {
    incr count(clock_gates) $number
  } elseif {[regexp {^(BUF|HB|TIEHI|TIELO)} $type]} {
    incr count(buffers_ties) $number
  }
}

proc share {part whole} {
  if {$whole == 0} {
    return 0.0
  }
  return [format %.1f [expr {100.0 * $part / $whole}]]
}

puts "level          $level"
puts "cells          $count(standard)"
puts "logic cells    [expr {$count(standard) - $count(buffers_ties)}]  (buffers and ties aside)"
puts "flops          $count(flops)"
puts "clock gates    $count(clock_gates)"
puts "SRAM macros    $count(macros)"
puts "blocks         $count(blocks)"
puts "LVT            $count(L)  ([share $count(L) $count(standard)]%)"
puts "RVT            $count(R)  ([share $count(R) $count(standard)]%)"
puts "SLVT           $count(SL)  ([share $count(SL) $count(standard)]%)"
puts "area_um2       [format %.1f [dict get $stat design area]]"

# SLVT share limit
if {$max_slvt_pct ne "" && [share $count(SL) $count(standard)] > $max_slvt_pct} {
  puts stderr "cell_counts: $level has [share $count(SL) $count(standard)]% SLVT cells, over $max_slvt_pct%"
  exit 1
}
