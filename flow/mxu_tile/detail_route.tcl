# ==============================================================================
# detail_route.tcl  -  detailed routing on M2 to M6
# ==============================================================================

source [file dirname [info script]]/load.tcl

# M1 carries the cell pins and the rails, so signals start on M2; the router
# reaches pins below its bottom layer on its own.
set_thread_count $::env(ROUTE_THREADS)
detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer    M6 \
    -output_drc           $output/violations.txt \
    -verbose              1

set file [open $output/violations.txt]
set violations [regexp -all {violation type} [read $file]]
close $file
puts "detailed route: $violations violations"
set report [open $output/route.txt w]
puts $report [format "%-28s %d" "router violations" $violations]
close $report

save_stage
