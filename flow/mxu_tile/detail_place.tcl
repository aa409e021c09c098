# ==============================================================================
# detail_place.tcl  -  legal placement
# ==============================================================================

source [file dirname [info script]]/load.tcl

detailed_placement
improve_placement
check_placement -verbose

# Port and repair buffers join the supplies.
global_connect

save_stage
