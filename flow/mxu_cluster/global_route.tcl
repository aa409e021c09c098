# ==============================================================================
# global_route.tcl  -  trial global route of the placed cluster
# ==============================================================================

source [file dirname [info script]]/load.tcl

# ------------------------------------------------------------------------------
# Layer capacities
# ------------------------------------------------------------------------------
# M2 and M3 lose tracks to cell pins, rails and the vias that reach them. M4
# to M6 carry only through wires and lose a few tracks to the vias between
# them. M7 runs over the tiles, where nothing below it needs a track, and the
# grid's straps are already blockages, so it keeps its whole capacity.
set_global_routing_layer_adjustment M2    0.3
set_global_routing_layer_adjustment M3    0.2
set_global_routing_layer_adjustment M4-M6 0.1
set_global_routing_layer_adjustment M7    0.0

# ------------------------------------------------------------------------------
# Global routes
# ------------------------------------------------------------------------------
# The clock tree is not built yet, so the route is a trial of the placement:
# overflow is reported, not fatal, and the crowded places are written out.
global_route -verbose -allow_congestion -congestion_report_file $output/congestion.txt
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
