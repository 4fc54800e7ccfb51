# ============================================================================
# level_endpoints.tcl - every setup endpoint below zero of a routed level
# ============================================================================

set clock_tree_built 1
source flow/common.tcl

read_spef $::env(SPEF)

# Every endpoint below SLACK_MAX, one path each
set slack_max [expr {[info exists ::env(SLACK_MAX)] ? $::env(SLACK_MAX) : 0}]
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $slack_max \
  -format summary > $::env(ENDPOINTS)
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > [file rootname $::env(ENDPOINTS)]_paths.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > [file rootname $::env(ENDPOINTS)]_hold.txt
puts [format "setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
