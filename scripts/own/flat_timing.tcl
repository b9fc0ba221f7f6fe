# Setup and hold of the flat top in one mode at one corner

source [file join [file dirname [info script]] flat_design.tcl]

foreach {check side} {setup max hold min} {
  puts $results "${check}_wns_ps [sta::time_sta_ui [sta::worst_slack_cmd $side]]"
  puts $results "${check}_tns_ps [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]"
  puts $results "${check}_violations [sta::endpoint_violation_count $side]"
}
puts $results "endpoints [sta::endpoint_count]"
close $results

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  > $::env(OWN_OUT)/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  > $::env(OWN_OUT)/hold_paths.rpt
