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
# The flops are taken in bands of 10 um from the top down, west to east and
# back in turn. Chains 0 to 7 start at the last tile, at the top of the west
# column, and end on the south edge, so each takes every eighth flop of that
# order. A chain never ends on a synchronizer's output stage.
set band [expr {round(10.0 * $dbu)}]
proc snake {flops} {
    set rows {}
    foreach flop $flops { dict lappend rows [expr {[lindex $flop 1] / $::band}] $flop }
    set order {}
    set east 1
    foreach row [lsort -integer -decreasing [dict keys $rows]] {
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

set core_order [snake [dict get $domains clk]]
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
# else reads it.
proc drop_tie {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} return
    set driver ""
    set readers 0
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { set driver [$term getInst] } else { incr readers }
    }
    if {$readers || $driver eq "" || ![string match TIE* [[$driver getMaster] getName]]} return
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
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
