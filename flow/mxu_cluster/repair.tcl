# ==============================================================================
# repair.tcl  -  port buffers and electrical repair on the global placement
# ==============================================================================

source [file dirname [info script]]/load.tcl

estimate_parasitics -placement

# Every switching port gets a buffer of its own beside its pin.
buffer_ports -inputs -outputs

# The scan enable is held by case analysis in the functional constraints, so
# its net is named here to get a buffer tree like any other.
repair_design -case_ports

save_stage
