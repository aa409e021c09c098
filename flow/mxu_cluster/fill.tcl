# ==============================================================================
# fill.tcl  -  row fill and the final cluster database
# ==============================================================================

source [file dirname [info script]]/load.tcl

# Every gap in the channels' rows gets a filler so that the wells run unbroken
# to a tap. Decaps stay out: laid after routing, their M1 could meet the
# wires.
set fillers {}
foreach flavor {R L SL} {
    lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
global_connect
check_placement -verbose

save_stage
