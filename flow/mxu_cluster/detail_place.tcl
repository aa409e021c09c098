# ==============================================================================
# detail_place.tcl  -  legal placement and setup repair at the slow corner
# ==============================================================================

source [file dirname [info script]]/load.tcl

detailed_placement
improve_placement

# Setup is repaired on the legal placement, where the wires are what the
# router will start from, and slew, load and fanout are checked again after.
estimate_parasitics -placement
repair_timing -setup
layout_repair_design
detailed_placement
global_connect
check_placement -verbose

save_stage
