# ==============================================================================
# detail_place.tcl  -  legal placement and setup repair at the slow corner
# ==============================================================================

source [file dirname [info script]]/load.tcl

lower_result_buffers
detailed_placement
improve_placement

# Setup is repaired on the legal placement, where the wires are what the
# router will start from, and slew, load and fanout are checked again after.
# Both keep a margin for what the estimates leave out (see the clock tree
# stage).
estimate_parasitics -placement
repair_timing -setup -setup_margin 120
repair_electrical 25
lower_result_buffers
detailed_placement
global_connect
check_placement -verbose

save_stage
