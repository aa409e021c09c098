# ==============================================================================
# global_route.tcl  -  trial global route of the placed cluster
# ==============================================================================

source [file dirname [info script]]/load.tcl

source [file dirname [info script]]/route_layers.tcl

# ------------------------------------------------------------------------------
# Global routes
# ------------------------------------------------------------------------------
# The clock tree is not built yet, so the route is a trial of the placement:
# overflow is reported, not fatal, and the crowded places are written out.
global_route -verbose -allow_congestion -congestion_report_file $output/congestion.txt
# Timed with the extraction rules, as the global route after the tree is.
layout_estimate_by_rules $platform/rcx_patterns.rules
estimate_parasitics -global_routing

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 20 -digits 1 > $output/setup_paths.txt
layout_failing_paths $output/failing_paths.tsv
set summary [open $output/summary.txt w]
puts $summary [format "%-30s %.1f ps" "setup WNS" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "%-30s %.1f ps" "setup TNS" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $summary
puts [read [open $output/summary.txt]]

save_stage
