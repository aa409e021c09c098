# ==============================================================================
# global_place.tcl  -  timing- and routing-driven global placement
# ==============================================================================

source [file dirname [info script]]/load.tcl

set block [ord::get_db_block]

# Routability-driven placement stays off: it pushed the gates between units
# out of the crowded spine into empty channels, far from their nets, while
# the regions and hops already keep the buses within what the spine holds.
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# ------------------------------------------------------------------------------
# South hops under the hub
# ------------------------------------------------------------------------------
# The hub registers feed both the spine and the south hops, so a hop that
# stands east of its register takes that bit along the front band twice: 113
# of the 538 nets across the band at x 200 um did so in run 12's global
# route, where the band overflowed most. Each south hop now moves, with its
# far end, straight under the cell that drives it, within tile 3, which its
# M7 wire crosses.
set dbu   [$block getDbUnitsPerMicron]
set tile3 [[$block findInst u_tile3] getBBox]
set west  [expr {[$tile3 xMin] + round(2.0 * $dbu)}]
set east  [expr {[$tile3 xMax] - round(2.0 * $dbu)}]
set ends  [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^hop_south_(\d+)_(high|low)\d*$} [$inst getName] -> index end]} { dict set ends $index $end $inst }
}
dict for {index pair} $ends {
    set driver ""
    foreach term [[[[dict get $pair high] findITerm A] getNet] getITerms] {
        if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq ""} { error "global place: hop_south_$index has no driver" }
    set x [expr {min(max([lindex [$driver getLocation] 0], $west), $east)}]
    foreach end [dict values $pair] {
        $end setPlacementStatus PLACED
        $end setLocation $x [lindex [$end getLocation] 1]
    }
}
puts "hops: [dict size $ends] south hops under their drivers"

lower_result_buffers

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
