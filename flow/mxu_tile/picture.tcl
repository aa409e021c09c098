# ==============================================================================
# picture.tcl  -  layout picture of a tile stage from its DEF
# ==============================================================================

foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(STAGE_IN)

# The supply straps and their pins would hide the cells, so this session drops them before
# drawing; nothing is written back.
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
    foreach term [$net getBTerms] {
        foreach pin [$term getBPins] { odb::dbBPin_destroy $pin }
    }
}

save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_OUT)
