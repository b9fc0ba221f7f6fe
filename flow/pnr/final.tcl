# Final database: fill, supplies, DEF, netlist, GDS and parasitics

set session_corners {slow fast}
source [file join [file dirname [info script]] corners.tcl]
source $pnr_dir/$level.tcl
source $::env(GRADE_DIR)/cts.tcl

read_db [expr {[info exists ::env(ROUTED_DB)] ? $::env(ROUTED_DB) : "$build_dir/5_route.odb"}]
set ::clock_tree_built 1
read_timing
# scan_en is constant in both sign-off modes, so it has no hold check.
set_false_path -hold -from [get_ports scan_en]
set block [ord::get_db_block]

# last slew misses
# The ECO rounds size a driver up within its threshold voltage, split nets with many loads and buffer
# weak delay cells and flops. A logic cell already at its largest drive before one long wire stays over
# the limit: run AD's slice kept _31807_ (OAI22x1_ASAP7_75t_R, one load 14 um away) at 90.7 ps at SS.
# Such a driver takes the same cell in the next faster threshold voltage (R, then L, then SL), whose
# outline and pins are the same, so the routed wires stay. A swap stays only where the pin comes under
# the limit and neither setup nor hold WNS falls below zero or below its value before. The routed
# database's own extraction (the last ECO round's, or the detailed route's) times the swaps.
set routed_spef [file rootname [expr {[info exists ::env(ROUTED_DB)] ? $::env(ROUTED_DB) : "$build_dir/5_route.odb"}]].spef
foreach corner $session_corners {
  read_spef -corner $corner $routed_spef
}
# The report is read as eco.tcl's slew_violators reads it; the two stay apart, because a shared file
# would be an input of the ECO rounds too and run them again.
proc final_slew_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s.*VIOLATED} $line -> name]} {
      set pin [sta::find_pin $name]
      if {$pin ne "NULL" && $pin ne ""} {
        lappend pins $pin
      } else {
        utl::warn FLW 180 "Slew miss at $name, which is no pin: left so."
      }
    }
  }
  return $pins
}
proc final_slew_miss {pin} {
  expr {[lsearch -exact [lmap other [final_slew_pins] {get_full_name $other}] [get_full_name $pin]] >= 0}
}
set vt_swaps {}
foreach pin [final_slew_pins] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  set db_net [sta::sta_to_db_net $net]
  set driver [$db_net getFirstOutput]
  if {[$db_net getSigType] eq "CLOCK" || $driver eq "NULL"} {
    utl::warn FLW 181 "Slew miss at [get_full_name $pin] on a clock net or one without a driver: left so."
    continue
  }
  set inst [$driver getInst]
  foreach {from to} {R L L SL} {
    if {![final_slew_miss $pin]} {
      break
    }
    set name [[$inst getMaster] getName]
    if {![regsub "_ASAP7_75t_${from}\$" $name "_ASAP7_75t_$to" faster] || [$inst isDoNotTouch]} {
      continue
    }
    set master [[ord::get_db] findMaster $faster]
    if {$master eq "NULL"} {
      continue
    }
    set setup [sta::worst_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    $inst swapMaster $master
    set slew [get_property $pin slew_max]
    set ok [expr {[sta::worst_slack_cmd max] >= min($setup, 0) && [sta::worst_slack_cmd min] >= min($hold, 0)}]
    if {!$ok} {
      $inst swapMaster [[ord::get_db] findMaster $name]
      utl::info FLW 182 [format "%s: %s would cost setup or hold, kept %s." [$inst getName] $faster $name]
      break
    }
    # get_property gives the slew in the reporting unit, ps.
    utl::info FLW 183 [format "%s: %s for %s, %s at %.1f ps at SS." [$inst getName] $faster $name \
      [get_full_name $pin] $slew]
    lappend vt_swaps [$inst getName]
  }
}
utl::info FLW 184 [format "Threshold voltage swaps for slew: %d; %d slew misses, setup WNS %.1f ps, hold WNS %.1f ps." \
  [llength [lsort -unique $vt_swaps]] [sta::max_slew_violation_count] [expr {1e12 * [sta::worst_slack_cmd max]}] \
  [expr {1e12 * [sta::worst_slack_cmd min]}]]

# fill
# Plain fillers only, because decap cells placed after routing can break spacing to the wires. Every
# flavour is listed, since each threshold voltage's implant needs fillers of its own.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement
global_connect

write_stage 6_final
write_def $build_dir/6_final.def

# Taps and fillers have no function, so the netlist leaves them out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build_dir/6_final.v

# layout stream
# The DEF reader takes its LEF files from a technology file, relative to the DEF's folder, so a
# run-time copy of the platform's names them by absolute path. The kit's SRAMs have no layout and stay
# empty cells.
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
# The SDC's derate group reuses the name srams, so the macros' LEFs are found from the masters.
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  if {[file exists $platform/lef/$master.lef]} {
    lappend lefs $platform/lef/$master.lef
  }
}
lappend lefs {*}[lmap lef [env_list BLOCK_LEFS] {file normalize $lef}]
set stream [open $platform/KLayout/asap7.lyt]
set technology [read $stream]
close $stream
regsub {<lef-files>.*?</lef-files>} $technology [join [lmap lef $lefs {string cat <lef-files> $lef </lef-files>}] ""] technology
set stream [open $build_dir/klayout.lyt w]
puts -nonewline $stream $technology
close $stream

set layouts [lmap vt {R L SL} {string cat $platform/gds/asap7sc7p5t_28_ $vt _220121a.gds}]
lappend layouts {*}[lmap gds [env_list BLOCK_GDS] {file normalize $gds}]
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz -rd tech_file=$build_dir/klayout.lyt -rd layer_map= -rd in_def=$build_dir/6_final.def \
  -rd design_name=$level -rd in_files=[join $layouts " "] -rd seal_file= -rd out_file=$build_dir/6_final.gds \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# parasitics
# Extraction replaces the router's patches in the session, so it comes after the database is written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner $session_corners {
  read_spef -corner $corner $build_dir/6_final.spef
}
align_reference_pins
set stage 6_final
source $pnr_dir/report_stage.tcl
