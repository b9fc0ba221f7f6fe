# Stage report after the tree: timing at both corners, clock tree figures, area and picture

set block [ord::get_db_block]
set report [open $build_dir/$stage.rpt w]
proc line {label value} {
  puts $::report [format "%-48s %s" $label $value]
}
proc ps {seconds} {
  format "%.1f" [expr {$seconds * 1e12}]
}

puts $report "$level $stage, [clock format [clock seconds] -format {%Y-%m-%d %H:%M} -gmt 1] UTC"
puts $report ""

# timing
# scan_en is free in the flow, so its functional paths are timed too. Sign-off holds it at 0 in func
# and times it at 10 ns in shift.
foreach name $session_corners {
  report_checks -path_delay max -scenes $name -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} > $build_dir/${stage}_setup_$name.rpt
  report_checks -path_delay min -scenes $name -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} > $build_dir/${stage}_hold_$name.rpt
}
foreach name $session_corners {
  set scene [sta::find_scene $name]
  foreach {check side} {setup max hold min} {
    line "$check WNS, TNS (ps), $name" \
      "[ps [sta::worst_slack_scene $scene $side]], [ps [sta::total_negative_slack_scene_cmd $scene $side]]"
  }
}
line "slew, capacitance violations" "[sta::max_slew_violation_count], [sta::max_capacitance_violation_count]"
report_check_types -max_slew -max_capacitance -violators > $build_dir/${stage}_electrical.rpt

# clock tree
# Buffers, inverters and clock gates pass the clock on, and every other pin that it reaches is a sink.
# Insertion delays are taken as the tree gives them, so the derates come off first.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
proc passes {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {[regexp {^(BUF|INV|HB)} $master] && $pin eq "A"} {
    return Y
  }
  if {[string match ICG* $master] && $pin eq "CLK"} {
    return GCLK
  }
  return ""
}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set port [$block findBTerm $clock_name]
  if {$port eq "NULL"} {
    continue
  }
  set nets [list [$port getNet]]
  set tree_pins {}
  set sinks {}
  set buffers 0
  set trunk 0
  for {set i 0} {$i < [llength $nets]} {incr i} {
    set has_sink 0
    foreach iterm [[lindex $nets $i] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      lappend tree_pins $pin
      set output [passes $iterm]
      if {$output eq ""} {
        lappend sinks $pin
        set has_sink 1
        continue
      }
      incr buffers
      set next [[[$iterm getInst] findITerm $output] getNet]
      if {$next ne "NULL"} {
        lappend nets $next
      }
    }
    incr trunk [expr {!$has_sink}]
  }

  set worst_slew 0
  set over 0
  foreach pin $tree_pins {
    set slew [get_property $pin slew_max]
    set worst_slew [expr {max($worst_slew, $slew)}]
    incr over [expr {$slew > $grade_clock_slew_ps}]
  }
  set arrivals {}
  set macro_arrivals {}
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {[get_property $pin is_register_clock]} {
      lappend arrivals $arrival
    } else {
      lappend macro_arrivals "[get_full_name $pin] [format %.1f $arrival]"
    }
  }
  if {![llength $arrivals]} {
    continue
  }
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  line "$clock_name registers, tree cells, trunk nets" "[llength $arrivals], $buffers, $trunk of [llength $nets]"
  line "$clock_name insertion min, mean, max (ps, SS, no derate)" \
    [format "%.1f, %.1f, %.1f" $earliest $mean $latest]
  line "$clock_name register skew (ps)" [format "%.1f" [expr {$latest - $earliest}]]
  line "$clock_name worst tree-pin slew (ps), pins over $grade_clock_slew_ps" "[format %.1f $worst_slew], $over"
  foreach entry $macro_arrivals {
    line "  macro clock pin (ps)" $entry
  }
}

# Through hardened blocks, each corner: latency from the clock port to every register, the blocks' own
# registers by the clock tree paths of their views, and the skew over all of them
if {[llength [env_list BLOCK_LIBS_SLOW]]} {
  foreach name $session_corners {
    report_clock_latency -include_internal_latency -scenes $name > $build_dir/${stage}_latency_$name.rpt
    set stream [open $build_dir/${stage}_latency_$name.rpt]
    set clock_name ""
    set edge ""
    foreach text [split [read $stream] "\n"] {
      if {[regexp {^Clock (\S+)} $text -> clock_name]} {
      } elseif {[regexp {^(rise|fall) -> } $text -> edge]} {
      } elseif {$edge eq "rise" && [regexp {^\s*(\S+)\s+(\S+) latency$} $text -> earliest latest]} {
        set latencies($clock_name) [list $earliest $latest]
      } elseif {$edge eq "rise" && [regexp {^\s*(\S+) skew$} $text -> skew]} {
        line "$clock_name latency min, max with blocks (ps, $name, no derate)" \
          [join $latencies($clock_name) ", "]
        line "$clock_name skew with blocks' registers (ps, $name)" $skew
      }
    }
    close $stream
    if {![info exists latencies]} {
      line "latency with blocks ($name)" "missing from $build_dir/${stage}_latency_$name.rpt"
    }
    unset -nocomplain latencies
  }
}

# area
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cells 0
set cell_area 0.0
set used 0.0
set slvt 0
set hold_buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  incr hold_buffers [string match hold* [$inst getName]]
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set used [expr {$used + $area}]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    incr slvt [string match *_SL [$master getName]]
  }
}
line "standard cells (no taps), area (um2)" "$cells, [format %.0f $cell_area]"
line "hold buffers" $hold_buffers
line "utilization (cells, taps, macros over core)" [format "%.1f %%" [expr {100 * $used / $core_area}]]
line "SLVT share of standard cells" [format "%.1f %%" [expr {100.0 * $slvt / max(1, $cells)}]]
close $report

# the grade's derates again, for whatever follows in the session
source [file join [file dirname $::env(SDC_FILE)] long_life.sdc]
