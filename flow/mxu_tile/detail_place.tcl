# ==============================================================================
# detail_place.tcl  -  legal placement
# ==============================================================================

source [file dirname [info script]]/load.tcl

detailed_placement
improve_placement
check_placement -verbose

save_stage
