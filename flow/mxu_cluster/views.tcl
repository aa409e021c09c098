# ==============================================================================
# views.tcl  -  LEF abstract or one corner's Liberty view of the cluster
# ==============================================================================

source [file dirname [info script]]/load.tcl

set view $::env(VIEW)

# ------------------------------------------------------------------------------
# LEF abstract
# ------------------------------------------------------------------------------
# The writer blocks each metal layer over the whole bounding box, the
# router's quarter included, and gives the supplies only the slivers where
# straps meet the edge. The obstructions are cut back to the L outline, so
# that the die can place the router in the notch, and each supply pin gets
# its M9 straps, which the bumps land on. The implant layers that the writer
# also blocks mean nothing to the die and are dropped.
proc outline_rects {} {
    set block [ord::get_db_block]
    set scale [expr {double([$block getDbUnitsPerMicron])}]
    set points [[$block getDieAreaPolygon] getPoints]
    set ys [lsort -integer -unique [lmap point $points { lindex $point 1 }]]
    set rects {}
    foreach low [lrange $ys 0 end-1] high [lrange $ys 1 end] {
        set middle [expr {($low + $high) / 2.0}]
        set crossings {}
        foreach from $points to [concat [lrange $points 1 end] [lrange $points 0 0]] {
            lassign $from x0 y0
            lassign $to x1 y1
            if {$x0 == $x1 && $middle > min($y0, $y1) && $middle < max($y0, $y1)} { lappend crossings $x0 }
        }
        foreach {left right} [lsort -integer $crossings] {
            lappend rects [list [expr {$left / $scale}] [expr {$low / $scale}] \
                                [expr {$right / $scale}] [expr {$high / $scale}]]
        }
    }
    return $rects
}

proc strap_rects {net layer} {
    set block [ord::get_db_block]
    set scale [expr {double([$block getDbUnitsPerMicron])}]
    set rects {}
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
            lappend rects [list [expr {[$box xMin] / $scale}] [expr {[$box yMin] / $scale}] \
                                [expr {[$box xMax] / $scale}] [expr {[$box yMax] / $scale}]]
        }
    }
    if {![llength $rects]} { error "views: no $layer straps on $net" }
    return $rects
}

proc rect_lines {indent rects} {
    lmap rect $rects { format "%sRECT  %s %s %s %s ;" $indent {*}$rect }
}

proc rewrite_abstract {file supplies supply_layer} {
    set in [open $file]
    set lines [split [read $in] \n]
    close $in
    set outline [outline_rects]
    set kept {}
    set section ""
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set section obs
        } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin] && $pin in $supplies} {
            set section supply
        } elseif {$section eq "supply" && [regexp {^\s*PORT\s*$} $line]} {
            lappend kept $line "      LAYER $supply_layer ;" {*}[rect_lines "        " [strap_rects $pin $supply_layer]]
            set section port
            continue
        } elseif {$section eq "port" && [regexp {^\s*END\s*$} $line]} {
            set section supply
        } elseif {$section eq "obs" && [regexp {^\s*END\s*$} $line]} {
            set section ""
        } elseif {$section eq "obs" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
            if {[regexp {^M[1-9]$} $layer]} {
                lappend kept $line {*}[rect_lines "     " $outline]
            }
            continue
        } elseif {[regexp {^\s*END\s+(\S+)} $line -> pin] && $pin in $supplies} {
            set section ""
        }
        if {$section ne "port" && !($section eq "obs" && [regexp {^\s*(RECT|POLYGON)} $line])} {
            lappend kept $line
        }
    }
    set out [open $file w]
    puts -nonewline $out [join $kept \n]
    close $out
}

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
# A Liberty view is the boundary model of one corner, written with that
# corner alone loaded: the cluster's cells and the tiles' own views, and the
# cluster's extracted wires.
if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $output/mxu_cluster.lef
    rewrite_abstract $output/mxu_cluster.lef {VDD VSS} M9
} else {
    layout_extract $platform/rcx_patterns.rules
    write_timing_model -library_name mxu_cluster_$view -cell_name mxu_cluster $output/mxu_cluster.$view.lib
}
