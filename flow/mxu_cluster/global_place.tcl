# ==============================================================================
# global_place.tcl  -  timing- and routing-driven global placement
# ==============================================================================

source [file dirname [info script]]/load.tcl

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

save_stage
