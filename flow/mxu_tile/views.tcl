# ==============================================================================
# views.tcl  -  LEF abstract or one corner's Liberty view of the tile
# ==============================================================================

source [file dirname [info script]]/load.tcl

set view $::env(VIEW)
if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $output/mxu_tile.lef
} else {
    estimate_parasitics -placement
    write_timing_model -library_name mxu_tile_$view -cell_name mxu_tile $output/mxu_tile.$view.lib
}
