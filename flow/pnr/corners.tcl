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
