# ==============================================================================
# timing.tcl  -  placed timing, broadcast distances and size at the slow corner
# ==============================================================================

source [file dirname [info script]]/load.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} \
    -digits 1 > $output/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $output/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $output/limits.txt
report_tns -digits 1 > $output/tns.txt
layout_failing_paths $output/failing_paths.tsv

# ------------------------------------------------------------------------------
# Broadcast hops
# ------------------------------------------------------------------------------
# For each tile, the Manhattan distance from the hub register's centre to its
# branch register's centre and on to the middle of the tile's broadcast pins,
# with the worst setup slack of each hop.
proc centre {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    list [expr {$x / [llength $insts] / $::dbu}] [expr {$y / [llength $insts] / $::dbu}]
}

# Names are matched as written in the RTL, without the database's escapes.
proc flops_named {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[string match SDFH* [[$inst getMaster] getName]] && [string match $pattern $name]} {
            lappend found $inst
        }
    }
    if {![llength $found]} { error "timing: no flop is named $pattern" }
    return $found
}

proc worst_slack {from to} {
    set paths [find_timing_paths -from $from -to $to -path_delay max]
    if {![llength $paths]} { return "" }
    get_property [lindex $paths 0] slack
}

proc pins_of {insts pin} { get_pins [lmap inst $insts { string cat [$inst getName] / $pin }] }

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

set hub      [flops_named {u_bcast.hub_dense_q*}]
set hub_at   [centre $hub]
set hops     [open $output/broadcast_hops.txt w]
puts $hops [format "%-7s %10s %10s %10s %10s" tile hub_um hub_ps tile_um tile_ps]
for {set index 0} {$index < 6} {incr index} {
    set branch    [flops_named "u_bcast.g_branch\\\[$index\\\].dense_q*"]
    set branch_at [centre $branch]
    set tile      [$block findInst u_tile$index]
    set dense     [lmap term [$tile getITerms] {
        if {![string match bc_dense* [[$term getMTerm] getName]]} continue
        set term
    }]
    set xs [lmap term $dense { lindex [$term getAvgXY] 1 }]
    set ys [lmap term $dense { lindex [$term getAvgXY] 2 }]
    set pins_at [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / $dbu}] \
                      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / $dbu}]]
    set to_branch [worst_slack [pins_of $hub CLK] [pins_of $branch D]]
    set to_tile   [worst_slack [pins_of $branch CLK] [get_pins u_tile$index/bc_dense*]]
    puts $hops [format "u_tile%d %10.1f %10.1f %10.1f %10.1f" $index \
                    [distance $hub_at $branch_at] $to_branch [distance $branch_at $pins_at] $to_tile]
}
close $hops

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------
# Tiles, taps and end caps are left out of the cell count, and buffers and
# ties are also counted apart.
set cells     0
set logic     0
set cell_area 0.0
set all_area  0.0
array set flavors {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set all_area [expr {$all_area + $area}]
    if {[$master isBlock] || [string match TAPCELL* $name]} continue
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {![regexp {^(BUF|TIE|HB)} $name]} { incr logic }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavor]} { incr flavors($flavor) }
}

# The core is the L, not its bounding box.
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set outline 0.0
set points  [[$block getDieAreaPolygon] getPoints]
foreach a $points b [concat [lrange $points 1 end] [lrange $points 0 0]] {
    set outline [expr {$outline + ([lindex $a 0] * [lindex $b 1] - [lindex $b 0] * [lindex $a 1]) / 2.0}]
}
set outline [expr {abs($outline) / $dbu / $dbu}]
set macro_area [expr {$all_area - $cell_area}]

set summary [open $output/summary.txt w]
puts $summary [format "%-30s %.1f um2" "outline area" $outline]
puts $summary [format "%-30s %d" cells $cells]
puts $summary [format "%-30s %d" "cells without buffers, ties" $logic]
puts $summary [format "%-30s %.1f um2" "cell area" $cell_area]
puts $summary [format "%-30s %.1f %%" "utilization of the outline" [expr {100 * $all_area / $outline}]]
puts $summary [format "%-30s %.1f %%" "utilization of the channels" [expr {100 * $cell_area / $row_area}]]
foreach flavor {R L SL} {
    puts $summary [format "%-30s %d (%.1f %%)" "flavor $flavor" $flavors($flavor) \
                       [expr {100.0 * $flavors($flavor) / $cells}]]
}
puts $summary [format "%-30s %.1f ps" "setup WNS" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "%-30s %.1f ps" "setup TNS" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $summary
puts [read [open $output/summary.txt]]
puts [read [open $output/broadcast_hops.txt]]
