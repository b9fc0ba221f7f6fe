# Session with the grade's corners named in session_corners (slow, typical, fast)

# common.tcl reads the slow Liberty without naming a corner, which a session with corners refuses. Its
# reads are skipped here, and each corner gets its own files below.
define_corners {*}$session_corners
rename read_liberty read_liberty_corner
proc read_liberty {args} {}
source [file join [file dirname [info script]] common.tcl]
rename read_liberty {}
rename read_liberty_corner read_liberty

# A hardened block's view of each corner comes in BLOCK_LIBS_SLOW, _TYPICAL and _FAST.
foreach corner $session_corners {
  foreach lib [concat $grade_libs($corner) $grade_sram_libs [env_list BLOCK_LIBS_[string toupper $corner]]] {
    read_liberty -corner $corner $lib
  }
}

# Clock tree paths of the hardened blocks' clock pins in a corner's views, {min max} of the rising
# edge in ps, by cell/pin
proc block_tree_paths {corner} {
  set paths [dict create]
  foreach lib [env_list BLOCK_LIBS_[string toupper $corner]] {
    set stream [open $lib]
    set cell ""
    set pin ""
    set kind ""
    foreach text [split [read $stream] "\n"] {
      if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $text -> cell]} {
      } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $text -> pin]} {
      } elseif {[regexp {timing_type\s*:\s*(min|max)_clock_tree_path} $text -> kind]} {
      } elseif {$kind ne "" && [regexp {values\s*\(\s*"([-0-9.eE]+)"} $text -> value]} {
        dict lappend paths $cell/$pin $value
        set kind ""
      }
    }
    close $stream
  }
  dict map {key values} $paths {list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]}
}
