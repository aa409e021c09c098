# ==============================================================================
# fill.tcl  -  row fill and the final database
# ==============================================================================

source [file dirname [info script]]/load.tcl

# Every gap in the rows gets a filler so that the wells run unbroken to a tap,
# in each threshold voltage, since a gap takes the implant of its neighbours.
# Decaps stay out: laid after routing, their M1 could meet the wires.
set fillers {}
foreach flavor {R L SL} {
    lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
global_connect
check_placement -verbose

save_stage
