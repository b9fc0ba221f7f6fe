# Hand-off views of the final layout, one kind a session: VIEW is lef, func, shift, slow, typical or fast

set view $::env(VIEW)
set session_corners [expr {$view in {slow typical fast} ? $view : "slow"}]
source [file join [file dirname [info script]] corners.tcl]
source $pnr_dir/$level.tcl

# Parasitics come before the constraints, whose port delays refer to the registers' mean clock arrival.
read_db $build_dir/6_final.odb
set views_dir $build_dir/views
file mkdir $views_dir
set ::clock_tree_built 1

switch $view {
  lef {
    write_abstract_lef -bloat_occupied_layers $views_dir/$level.lef
    foreach kind {v spef gds def} {
      file copy -force $build_dir/6_final.$kind $views_dir/$level.$kind
    }
  }
  func - shift {
    # Constraints as the layout resolves them, the mean-arrival reference pins included. The scan
    # enable is held as the mode holds it.
    read_spef $build_dir/6_final.spef
    read_sdc constraints/${level}_$view.sdc
    write_sdc -digits 3 -no_timestamp $views_dir/${level}_$view.sdc
  }
  default {
    # One corner a session, because with several loaded every view gets the slow clock-to-output. The
    # clock port stays undriven (::timing_views), since the model would add the driver's delay to every
    # arc. The scan enable is left free, so that the chains through the block keep their arcs for the
    # shift mode above.
    set ::timing_views 1
    read_spef $build_dir/6_final.spef
    read_timing
    set tag [dict get {slow ss typical tt fast ff} $view]

    # write_timing_model takes no derate, so every view is nominal, and whoever times the block applies
    # the grade (constraints/long_life.sdc) once.
    write_timing_model -library_name ${level}_$tag -cell_name $level $views_dir/${level}_$tag.lib
  }
}
