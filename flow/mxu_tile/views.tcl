# ==============================================================================
# views.tcl  -  LEF abstract or one corner's Liberty view of the tile
# ==============================================================================

source [file dirname [info script]]/load.tcl

set view $::env(VIEW)

# ------------------------------------------------------------------------------
# LEF abstract
# ------------------------------------------------------------------------------
# The abstract blocks M1 to M6 over the whole outline, so that the cluster
# routes M7 and above across the tile. The writer also blocks the implant
# layers that the cells use, which mean nothing to the cluster, so these
# obstructions are dropped.
proc metal_obstructions_only {file} {
    set in [open $file]
    set lines [split [read $in] \n]
    close $in
    set kept {}
    set section ""
    set keep 1
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} { set section obs }
        if {$section eq "obs" && [regexp {^\s*END\s*$} $line]} { set section ""; set keep 1 }
        if {$section eq "obs" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
            set keep [regexp {^M[1-6]$} $layer]
        }
        if {$keep} { lappend kept $line }
    }
    set out [open $file w]
    puts -nonewline $out [join $kept \n]
    close $out
}

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
# A Liberty view is written from extracted parasitics with one corner loaded.
if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $output/mxu_tile.lef
    metal_obstructions_only $output/mxu_tile.lef
} else {
    layout_extract $platform/rcx_patterns.rules
    write_timing_model -library_name mxu_tile_$view -cell_name mxu_tile $output/mxu_tile.$view.lib
}
