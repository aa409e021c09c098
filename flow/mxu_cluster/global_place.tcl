# ==============================================================================
# global_place.tcl  -  timing- and routing-driven global placement
# ==============================================================================

source [file dirname [info script]]/load.tcl

set block [ord::get_db_block]

# Routability-driven placement stays off: it pushed the gates between units
# out of the crowded spine into empty channels, far from their nets, while
# the regions and hops already keep the buses within what the spine holds.
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# The hop buffers were fixed only to anchor the buses that cross the tiles,
# and are now legalized with the other cells.
foreach inst [$block getInsts] {
    if {[string match hop_* [$inst getName]]} { $inst setPlacementStatus PLACED }
}

# The floorplan's regions have placed every unit in its band. They are taken
# off now, because the legalizer keeps all other cells out of a region, and
# port, repair and clock buffers would then stand far from their nets.
foreach group [$block getGroups] {
    set region [$group getRegion]
    foreach inst [$group getInsts] { $group removeInst $inst }
    odb::dbGroup_destroy $group
    if {$region ne "NULL"} { odb::dbRegion_destroy $region }
}

save_stage
