# Cell flavours, utilization, outline and block channels of one level's layout

source [file join [file dirname [info script]] read_layout.tcl]

# cells by kind
# Fill and decap (CORE SPACER) count nowhere, taps (CORE WELLTAP) only towards utilization.
foreach key {cells slvt lvt rvt taps srams blocks spacers} {
  set count($key) 0
  set area($key) 0.0
}
set blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set size [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set kind [expr {[string match fake* $name] ? "srams" : "blocks"}]
    if {$kind eq "blocks"} {
      set box [$inst getBBox]
      lappend blocks [list [$inst getName] $name [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  } elseif {[$master getType] eq "CORE_WELLTAP" || [string match ENDCAP* [$master getType]]} {
    set kind taps
  } elseif {[$master getType] eq "CORE_SPACER"} {
    set kind spacers
  } else {
    set kind cells
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
      incr count([dict get {SL slvt L lvt R rvt} $flavour])
    }
  }
  incr count($kind)
  set area($kind) [expr {$area($kind) + $size}]
}
foreach key {cells slvt lvt rvt taps srams blocks spacers} {
  puts $results "${key}_count $count($key)"
}
foreach key {cells taps srams blocks spacers} {
  puts $results "${key}_area_um2 $area($key)"
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
puts $results "die_width_um [um [$die dx]]"
puts $results "die_height_um [um [$die dy]]"
puts $results "core_area_um2 [expr {[um [$core dx]] * [um [$core dy]]}]"

# Channels lie between blocks that stand one above the other, across the width that both share.
set stream [open $::env(OWN_OUT)/channels.tsv w]
set column [lsort -real -decreasing -index 3 $blocks]
foreach upper [lrange $column 0 end-1] lower [lrange $column 1 end] {
  lassign $upper upper_name - upper_west upper_south upper_east
  lassign $lower lower_name - lower_west - lower_east lower_north
  set west [expr {max($upper_west, $lower_west)}]
  set east [expr {min($upper_east, $lower_east)}]
  if {$east <= $west} {
    continue
  }
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    set box [$inst getBBox]
    if {[um [$box xMax]] > $west && [um [$box xMin]] < $east && [um [$box yMax]] > $lower_north
        && [um [$box yMin]] < $upper_south} {
      incr cells
    }
  }
  puts $stream [join [list $upper_name $lower_name [expr {$upper_south - $lower_north}] $cells] \t]
}
close $stream
puts $results "block_instances [llength $blocks]"
close $results
