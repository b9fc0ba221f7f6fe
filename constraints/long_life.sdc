# Long-life grade on top of the kit's SS corner, sourced after the clocks

# late, 5% OCV and 6% aging
set_timing_derate -late -cell_delay 1.11
set_timing_derate -late -net_delay 1.11

# early, with 6% more on clock paths for hold
set_timing_derate -early -data -cell_delay 0.95
set_timing_derate -early -data -net_delay 0.95
set_timing_derate -early -clock -cell_delay 0.89
set_timing_derate -early -clock -net_delay 0.89

# SRAM macros
# The kit gives these a typical view alone, so they take 10% more each way on top of the grade.
set srams [get_lib_cells -quiet */fake*]
if {[llength $srams]} {
  set_timing_derate -late -cell_delay 1.221 $srams
  set_timing_derate -early -cell_delay 0.855 $srams
}

# hardened slices
# A slice's view is nominal, so the lines above grade its arcs once. Its clock-to-output arcs are mostly
# the slice's own clock tree, which the early clock derate covers in flat timing and the data derate
# would not. A scan link out of u_slice3 met hold at the top and missed by 6.9 ps flat (trial top5).
set blocks [get_lib_cells -quiet */atu_slice]
if {[llength $blocks]} {
  set_timing_derate -early -cell_delay 0.89 $blocks
}

# slew limits
set_max_transition 80 [current_design]
set_max_transition -clock_path 50 [all_clocks]
