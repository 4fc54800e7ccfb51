# ============================================================================
# level_endpoints.tcl - every setup endpoint below zero of a routed level
# ============================================================================
# Times a routed database with its extracted wires at one corner, with the
# periods that the environment gives the constraints, and lists every
# endpoint below zero with its worst path's start point. ENDPOINTS names
# the report.

set clock_tree_built 1
source flow/common.tcl

read_spef $::env(SPEF)

report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max [expr {[info exists ::env(SLACK_MAX)] ? $::env(SLACK_MAX) : 0}] \
  -format summary > $::env(ENDPOINTS)
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > [file rootname $::env(ENDPOINTS)]_paths.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > [file rootname $::env(ENDPOINTS)]_hold.txt
puts [format "setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
