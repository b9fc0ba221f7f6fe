# Kit, libraries and timing setup shared by every stage

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set pnr_dir [file dirname [file normalize [info script]]]
set platform $::env(PLATFORM_DIR)

proc env_list {name} {
  expr {[info exists ::env($name)] ? $::env($name) : {}}
}

set_thread_count $::env(NUM_THREADS)

# technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set srams {fakeram7_64x28 fakeram7_128x64 fakeregfile_32x46 fakeram_256x64 fakeram7_256x256}
foreach sram $srams {
  read_lef $platform/lef/$sram.lef
}
foreach lef [env_list BLOCK_LEFS] {
  read_lef $lef
}

# One corner a session, the slow one unless a view of another is written, so every slack in the
# stages is the SS one.
source $platform/liberty_suppressions.tcl
source $::env(GRADE_DIR)/libs.tcl
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]
foreach lib [concat $grade_libs([dict get {ss slow tt typical ff fast} $corner]) $grade_sram_libs [env_list BLOCK_LIBS]] {
  read_liberty $lib
}

# The SDC holds scan_en at 0 unless told otherwise. The flow leaves it free, so that shift paths get
# hold repair too.
# Frees the HB delay cells for hold repair. The dont_use pattern *xp* bars them, and they take far
# fewer cells for a hold fix than buffers do. A level may bar them (hold_delay_cells in its settings).
proc allow_hold_delay_cells {} {
  if {![info exists ::hold_delay_cells]} {
    set ::hold_delay_cells {*/HB*xp67_ASAP7_75t_R */HB*xp67_ASAP7_75t_L}
  }
  if {[llength $::hold_delay_cells]} {
    unset_dont_use [get_lib_cells $::hold_delay_cells]
  }
}

proc read_timing {} {
  set ::scan_en_free 1
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
}

proc write_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
}

proc insts_of {master_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  set by_name {}
  foreach inst $found {
    dict set by_name [$inst getName] $inst
  }
  return [lmap name [lsort -dictionary [dict keys $by_name]] {dict get $by_name $name}]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# Spread pins evenly along one die edge between two coordinates (um), in the order given
proc place_pin_run {pins layer edge from to} {
  set die [[ord::get_db_block] getDieArea]
  set width [ord::dbu_to_microns [$die xMax]]
  set height [ord::dbu_to_microns [$die yMax]]
  set count [llength $pins]
  set step [expr {$count > 1 ? ($to - $from) / double($count - 1) : 0}]
  set position $from
  foreach pin $pins {
    switch $edge {
      west  { set location [list 0 $position] }
      east  { set location [list $width $position] }
      south { set location [list $position 0] }
      north { set location [list $position $height] }
    }
    set wire [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
    set size [expr {$edge in {west east} ? [list 0.24 $wire] : [list $wire 0.24]}]
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

proc bus_bits {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}
