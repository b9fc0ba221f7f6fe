# Long-life grade from the installed kit: tclsh flow/grade/grade.tcl OUT_DIR

if {[llength $argv] != 1} {
  puts stderr "usage: tclsh flow/grade/grade.tcl OUT_DIR"
  exit 2
}
set out_dir [lindex $argv 0]
set root [file normalize [file join [file dirname [info script]] .. ..]]

# slew limits
# The derates and slew limits stand in constraints/long_life.sdc, which every SDC sources. The slew
# limits are read from there, so that the Liberty copies and the SDC cannot disagree.
proc get_lib_cells {args} { return {} }
proc current_design {} { return design }
proc all_clocks {} { return clocks }
proc set_timing_derate {args} {}
proc set_max_transition {args} {
  set value [lindex $args end-1]
  if {"-clock_path" in $args} {
    set ::limit(clock) $value
  } else {
    set ::limit(data) $value
  }
}
source [file join $root constraints long_life.sdc]
foreach kind {data clock} {
  if {![info exists limit($kind)]} {
    puts stderr "grade: constraints/long_life.sdc sets no $kind slew limit"
    exit 1
  }
}

# Liberty sets
set kit_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
set corners {SS TT FF}
set flavours {L R SL}
set groups {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
set srams {fakeram7_64x28 fakeram7_128x64 fakeregfile_32x46 fakeram_256x64 fakeram7_256x256}

# Copy one Liberty file with its slew limits held to the grade. Returns the changed line count.
proc tighten {source target} {
  if {[file extension $source] eq ".gz"} {
    set in [open $source rb]
    zlib push gunzip $in
  } else {
    set in [open $source r]
  }
  fconfigure $in -translation auto -encoding iso8859-1
  set text [read $in]
  close $in

  if {![regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> unit]} {
    error "$source: no time_unit of 1ps or 1ns"
  }
  set scale [expr {$unit eq "ns" ? 0.001 : 1.0}]
  set data_cap [expr {$::limit(data) * $scale}]
  set clock_cap [expr {$::limit(clock) * $scale}]

  set changed 0
  set lines {}
  set pin {}
  set depth 0
  foreach line [split $text "\n"] {
    if {$depth == 0 && [regexp {^\s*pin\s*\(} $line]} {
      set pin [list $line]
      set depth [expr {[regexp -all "\{" $line] - [regexp -all "\}" $line]}]
      if {$depth == 0} {
        set changed [expr {$changed + [emit_pin $pin $data_cap $clock_cap]}]
      }
      continue
    }
    if {$depth > 0} {
      lappend pin $line
      incr depth [expr {[regexp -all "\{" $line] - [regexp -all "\}" $line]}]
      if {$depth == 0} {
        set changed [expr {$changed + [emit_pin $pin $data_cap $clock_cap]}]
      }
      continue
    }
    if {[regexp {^(\s*default_max_transition\s*:\s*)([0-9.eE+-]+)(\s*;.*)$} $line -> head value tail]} {
      if {$value > $data_cap} {
        set line "$head[format %g $data_cap]$tail"
        incr changed
      }
    }
    lappend lines $line
  }
  if {$depth != 0} {
    error "$source: unbalanced braces in a pin group"
  }

  # Written aside and renamed, so that a tool reading the old copy keeps it whole.
  set out [open $target.new w]
  fconfigure $out -translation lf -encoding iso8859-1
  puts -nonewline $out [join $lines "\n"]
  close $out
  file rename -force $target.new $target
  return $changed
}

# One pin group, with its own max_transition held to the clock or data limit.
# A clock pin without one gets one, since the library default is the data limit.
proc emit_pin {pin data_cap clock_cap} {
  upvar lines lines
  set is_clock [expr {[lsearch -regexp $pin {^\s*clock\s*:\s*true\s*;}] >= 0}]
  set cap [expr {$is_clock ? $clock_cap : $data_cap}]
  set own {}
  set depth 0
  foreach line $pin {
    lappend own [expr {$depth == 1 && [regexp {^\s*max_transition\s*:} $line]}]
    incr depth [expr {[regexp -all "\{" $line] - [regexp -all "\}" $line]}]
  }
  set missing [expr {$is_clock && [lsearch $own 1] < 0}]

  set changed 0
  foreach line $pin mine $own {
    if {$mine && [regexp {^(\s*max_transition\s*:\s*)([0-9.eE+-]+)(\s*;.*)$} $line -> head value tail] && $value > $cap} {
      set line "$head[format %g $cap]$tail"
      incr changed
    }
    lappend lines $line
    if {$missing && [regexp {^(\s*)clock\s*:\s*true\s*;} $line -> indent]} {
      lappend lines "${indent}max_transition : [format %g $cap];"
      set missing 0
      incr changed
    }
  }
  return $changed
}

# copies
file mkdir [file join $out_dir lib]
set report [open [file join $out_dir grade.rpt] w]
puts $report "data slew limit $limit(data) ps, clock slew limit $limit(clock) ps"
foreach corner $corners {
  set libs($corner) {}
  foreach flavour $flavours {
    foreach {group ending} $groups {
      set source [file join $kit_dir asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_$ending]
      set target [file join $out_dir lib [regsub {\.gz$} [file tail $source] {}]]
      set changed [tighten $source $target]
      puts $report "[file tail $target] $changed lines tightened"
      lappend libs($corner) $target
    }
  }
}
set sram_libs {}
foreach name $srams {
  set source [file join $kit_dir $name.lib]
  set target [file join $out_dir lib $name.lib]
  set changed [tighten $source $target]
  puts $report "[file tail $target] $changed lines tightened (typical view only)"
  lappend sram_libs $target
}
close $report

# library lists for the flow's Tcl
set lists [open [file join $out_dir libs.tcl.new] w]
puts $lists "# Written by flow/grade/grade.tcl from the installed kit"
foreach {role corner} {slow SS typical TT fast FF} {
  puts $lists "set grade_libs($role) [list $libs($corner)]"
}
puts $lists "set grade_sram_libs [list $sram_libs]"
close $lists
file rename -force [file join $out_dir libs.tcl.new] [file join $out_dir libs.tcl]

# clock tree settings
# Trunk wires above the last buffer level stay on these layers.
set cts [open [file join $out_dir cts.tcl.new] w]
puts $cts "# Written by flow/grade/grade.tcl"
puts $cts "set grade_clock_trunk_layers(atu_slice) {M5 M6}"
puts $cts "set grade_clock_trunk_layers(atu_top) {M6 M7}"
puts $cts "set grade_clock_slew_ps $limit(clock)"
puts $cts "set grade_data_slew_ps $limit(data)"
close $cts
file rename -force [file join $out_dir cts.tcl.new] [file join $out_dir cts.tcl]
