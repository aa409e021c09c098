# ==============================================================================
# eco.tcl  -  timing repair of the routed cluster on extracted wires
# ==============================================================================

source [file dirname [info script]]/load.tcl

# ------------------------------------------------------------------------------
# Repair rounds
# ------------------------------------------------------------------------------
# Each round repairs on extracted parasitics, routes the changed nets in
# detail and extracts again, and a round that loses is undone. Hold is
# repaired here rather than on the global routes, whose clock estimate reads
# the registers up to 200 ps later and more spread than extraction does.
set rules      $platform/rcx_patterns.rules
set route_args [list -bottom_routing_layer M2 -top_routing_layer M7]
layout_extract $rules
puts [format "eco: before, setup %.1f ps, hold %.1f ps" \
          [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

layout_routed_repair $rules $::env(HOLD_MARGIN) $route_args $::env(ECO_ROUNDS)
global_connect
layout_extract $rules
puts [format "eco: after, setup %.1f ps, hold %.1f ps" \
          [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# ------------------------------------------------------------------------------
# Route check
# ------------------------------------------------------------------------------
layout_route_check $output/violations.txt
set file [open $output/violations.txt]
set violations [regexp -all {violation type} [read $file]]
close $file
puts "eco: $violations router violations"
set report [open $output/route.txt w]
puts $report [format "%-30s %d" "router violations" $violations]
close $report

save_stage
