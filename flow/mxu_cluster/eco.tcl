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

# test_mode and scan_en are held by case analysis, which leaves their nets
# out of the estimates, so every repair so far left each a bare wire from the
# south edge to all six tiles (1.4 ns of slew once routed). The rounds see
# them with the case analysis lifted and as false paths, so that only their
# slew and load are repaired, and the case analysis is set again after them.
set held [get_ports {test_mode scan_en}]
unset_case_analysis $held
set_false_path -from $held
layout_routed_repair $rules $::env(HOLD_MARGIN) $route_args $::env(ECO_ROUNDS)
set_case_analysis 0 $held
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
