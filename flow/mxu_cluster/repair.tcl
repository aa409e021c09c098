# ==============================================================================
# repair.tcl  -  port buffers and electrical repair on the global placement
# ==============================================================================

source [file dirname [info script]]/load.tcl

estimate_parasitics -placement

# Every switching port gets a buffer of its own beside its pin.
buffer_ports -inputs -outputs

# The scan enable and the test mode are held by case analysis in the
# functional constraints, and are let free while their nets are repaired like
# any other (repair_electrical, in load.tcl). Slew is
# repaired with a quarter of each limit in hand, because the router lays the
# long wires of this level on M2 to M7 with detours that the estimates leave
# out: without the margin, 63 pins broke their limit after the detailed route
# and their repair on the routed wires cost setup (run 11).
repair_electrical 25

save_stage
