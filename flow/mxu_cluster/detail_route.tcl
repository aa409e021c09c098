# ==============================================================================
# detail_route.tcl  -  detailed routing of the cluster on M2 to M7
# ==============================================================================

source [file dirname [info script]]/load.tcl

# M1 carries the cell pins and the rails, so signals start on M2. M8 and M9
# belong to the grid. A trial may bound the route's wall time in seconds
# (ROUTE_TIME_LIMIT), and then ends with violations left.
set limit {}
if {[info exists ::env(ROUTE_TIME_LIMIT)] && $::env(ROUTE_TIME_LIMIT) ne ""} {
    set limit [layout_route_time_limit $::env(ROUTE_TIME_LIMIT)]
}
set_thread_count $::env(ROUTE_THREADS)
detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer    M7 \
    -output_drc           $output/violations.txt \
    -verbose              1 \
    {*}$limit

set file [open $output/violations.txt]
set violations [regexp -all {violation type} [read $file]]
close $file
puts "detailed route: $violations violations"
set report [open $output/route.txt w]
puts $report [format "%-30s %d" "router violations" $violations]
close $report

save_stage
