# ==============================================================================
# repair.tcl  -  electrical and setup repair on the global placement
# ==============================================================================

source [file dirname [info script]]/load.tcl

estimate_parasitics -placement

# The scan enable is held by case analysis in the functional constraints, and
# it must still get a buffer tree, which the hook asks for.
layout_repair_design
repair_timing -setup

save_stage
