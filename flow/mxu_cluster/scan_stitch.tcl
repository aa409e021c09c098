# ==============================================================================
# scan_stitch.tcl  -  the top's scan segments stitched by placement
# ==============================================================================

source [file dirname [info script]]/load.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Flops by clock
# ------------------------------------------------------------------------------
# A flop's clock is the port that its clock pin traces back to through clock
# gates, buffers and inverters.
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach term [$net getBTerms] { return [$term getName] }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
    error "scan stitch: the clock of [$inst getName] traces back to no port"
}

set domains {clk {} apb_clk {}}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm SI] getNet] ne "NULL"} { error "scan stitch: [$inst getName] is stitched already" }
    set port [clock_port $inst]
    if {![dict exists $domains $port]} { error "scan stitch: [$inst getName] runs on $port" }
    lassign [$inst getLocation] x y
    dict lappend domains $port [list $x $y $inst]
}

# ------------------------------------------------------------------------------
# Order
# ------------------------------------------------------------------------------
# The core flops are taken along a tour of the floorplan: down the spine from
# the top, with a side trip through each channel or band that meets it, out
# along one half of the channel and back along the other. Chains 0 to 7 start
# at the last tile, at the top of the west column, and end on the south edge,
# so each takes every eighth flop of the tour and every link stays within a
# few microns. A raster order would link flops on both sides of a tile, and
# the wire would have to go round it.
proc um {value} { expr {double($value) / $::dbu} }
set tile_right [um [[[$block findInst u_tile0] getBBox] xMax]]
set notch_x    [um [[[$block findInst u_tile2] getBBox] xMin]]
set east_band  [um [[[$block findInst u_tile2] getBBox] xMax]]
set width      [um [[$block getDieArea] xMax]]
set front_low  [um [[[$block findInst u_tile3] getBBox] yMax]]
set west_tops  [lsort -real [lmap index {0 1 4 5} { um [[[$block findInst u_tile$index] getBBox] yMin] }]]
set tile_high  [um [[[$block findInst u_tile0] getBBox] getDY]]
set east_gap   [list [um [[[$block findInst u_tile2] getBBox] yMax]] [um [[[$block findInst u_tile3] getBBox] yMin]]]

# Sort key of a flop: where its side trip leaves the spine, then how far along
# the trip it lies.
proc tour_key {x y} {
    global tile_right notch_x east_band width front_low west_tops east_gap tile_high
    if {$x >= $tile_right && $x < $notch_x} { return [list [expr {-$y}] 0.0] }
    if {$x < $tile_right} {
        set low 0.0
        foreach top $west_tops {
            if {$y < $top} break
            set low [expr {$top + $tile_high}]
        }
        set middle [expr {($low + $top) / 2}]
        if {$y >= $middle} { set along [expr {$tile_right - $x}] } else { set along [expr {$tile_right + $x}] }
        return [list [expr {-$middle}] $along]
    }
    lassign $east_gap gap_low gap_high
    if {$y >= $gap_low && $y < $gap_high} {
        set middle [expr {($gap_low + $gap_high) / 2}]
        if {$y < $middle} { set along [expr {$x - $notch_x}] } else { set along [expr {2 * $width - $x}] }
        return [list [expr {-$middle}] $along]
    }
    set across [expr {$width - $notch_x}]
    set middle [expr {($front_low + [lindex $west_tops 1] + $tile_high) / 2}]
    if {$y >= $front_low} {
        if {$y < $middle} { set along [expr {$x - $notch_x}] } else { set along [expr {2 * $across + 2 * $front_low - ($x - $notch_x)}] }
    } elseif {$x < ($east_band + $width) / 2} {
        set along [expr {$across + ($front_low - $y)}]
    } else {
        set along [expr {$across + $front_low + $y}]
    }
    return [list [expr {-$middle}] $along]
}

proc tour {flops} {
    set keyed [lmap flop $flops {
        lassign $flop x y inst
        concat [tour_key [um $x] [um $y]] [list $inst]
    }]
    lmap entry [lsort -real -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }
}

# The APB flops all stand over their pins at the foot of the east band, so
# their single chain goes up from the pins in bands of 10 um, west to east and
# back in turn.
set band [expr {round(10.0 * $dbu)}]
proc snake {flops} {
    set rows {}
    foreach flop $flops { dict lappend rows [expr {[lindex $flop 1] / $::band}] $flop }
    set order {}
    set east 1
    foreach row [lsort -integer [dict keys $rows]] {
        set line [lsort -integer -index 0 [dict get $rows $row]]
        if {!$east} { set line [lreverse $line] }
        foreach flop $line { lappend order [lindex $flop 2] }
        set east [expr {!$east}]
    }
    return $order
}

proc end_away_from_synchronizers {order} {
    set last [expr {[llength $order] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        if {![string match *u_sync_* [[lindex $order $index] getName]]} break
    }
    if {$index < 0} { error "scan stitch: a chain holds synchronizers only" }
    set flop  [lindex $order $index]
    set order [lreplace $order $index $index]
    lappend order $flop
}

set core_order [tour [dict get $domains clk]]
set chains {}
for {set chain 0} {$chain < 8} {incr chain} {
    set members {}
    for {set index $chain} {$index < [llength $core_order]} {incr index 8} {
        lappend members [lindex $core_order $index]
    }
    lappend chains [end_away_from_synchronizers $members]
}
lappend chains [end_away_from_synchronizers [snake [dict get $domains apb_clk]]]

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------
# A scan flop drives only QN, so every link inverts; the shift test counts the
# inversions from the report below.
proc port_net {name} {
    set term [$::block findBTerm $name]
    set net  [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $term connect $net
    }
    return $net
}

# Removes the tie cell that held a scan output low in the RTL once nothing
# else reads it, with the buffers that synthesis put behind it.
proc drop_tie {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} return
    set driver ""
    set readers 0
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { set driver [$term getInst] } else { incr readers }
    }
    if {$readers || $driver eq ""} return
    set master [[$driver getMaster] getName]
    if {[string match TIE* $master]} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
    } elseif {[string match BUF* $master]} {
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        drop_tie $input
    }
}

set last_tile [$block findInst u_tile5]
set report    [open $output/chains.txt w]
puts $report [format "%-6s %-8s %6s  %-44s %s" chain clock flops first last]
for {set chain 0} {$chain < 9} {incr chain} {
    set order [lindex $chains $chain]
    set out   [$block findBTerm "scan_out\[$chain\]"]
    set old   [$out getNet]
    $out disconnect
    if {$chain < 8} {
        set net [[$last_tile findITerm "scan_out\[$chain\]"] getNet]
    } else {
        drop_tie $old
        set net [port_net "scan_in\[$chain\]"]
    }

    foreach flop $order {
        [$flop findITerm SI] connect $net
        set qn [$flop findITerm QN]
        if {[$qn getNet] eq "NULL"} { $qn connect [odb::dbNet_create $block "[$flop getName]_qn"] }
        set net [$qn getNet]
    }
    $out connect $net

    puts $report [format "%-6d %-8s %6d  %-44s %s" $chain [expr {$chain < 8 ? "clk" : "apb_clk"}] \
                      [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $report
puts [read [open $output/chains.txt]]

save_stage
