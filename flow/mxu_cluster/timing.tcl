# ==============================================================================
# timing.tcl  -  timing, clocks, broadcast distances and size of a stage
# ==============================================================================

source [file dirname [info script]]/load.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Placed stages are timed on estimated wires, global routes on their guides
# with the extraction rules, and detailed routes on extracted parasitics.
switch -- $stage {
    route_global {
        layout_estimate_by_rules $platform/rcx_patterns.rules
        estimate_parasitics -global_routing
    }
    route        -
    final        { layout_extract $platform/rcx_patterns.rules }
    default      { estimate_parasitics -placement }
}

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew capacitance fanout} \
    -digits 1 > $output/setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $output/hold_paths.txt
report_checks -path_delay min -scenes slow -group_path_count 10 -digits 1 >> $output/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $output/limits.txt
set file [open $output/limits.txt]
set limit_violations [regexp -all {\(VIOLATED\)} [read $file]]
close $file
report_tns -digits 1 > $output/tns.txt
layout_failing_paths $output/failing_paths.tsv

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
# Once the tree stands: latency and skew of each clock over the top's own
# register clock pins at each corner, and the core clock's arrival at the six
# tile pins, behind which each tile's view adds its own insertion delay.
proc arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[scan [string range $text [string first "(clk ^) r " $text]+10 end] %f:%f early late] != 2} {
        error "timing: no arrival of clk at $pin"
    }
    list $early $late
}

set clock_figures {}
if {$::clock_tree_built} {
    foreach corner {slow fast} {
        foreach clock {clk apb_clk} {
            report_clock_latency -clock $clock -scenes $corner -digits 1 > $output/latency_${clock}_$corner.txt
            set file [open $output/latency_${clock}_$corner.txt]
            set text [read $file]
            close $file
            if {![regexp -line {^\s*([-\d.]+)\s+([-\d.]+) latency$} $text -> early late]} {
                error "timing: no latency in $output/latency_${clock}_$corner.txt"
            }
            dict set clock_figures $corner $clock [list $early $late [expr {$late - $early}]]
        }
        set tiles {}
        foreach index {0 1 2 3 4 5} { lappend tiles {*}[arrival u_tile$index/clk $corner] }
        dict set clock_figures $corner tiles [list [tcl::mathfunc::min {*}$tiles] [tcl::mathfunc::max {*}$tiles]]
    }
    report_clock_skew -digits 1 > $output/skew.txt
}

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
    if {[string match FILLER* $name]} continue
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

# ------------------------------------------------------------------------------
# Placement, supplies and routes
# ------------------------------------------------------------------------------
set unplaced    0
set unconnected 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} { incr unplaced }
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} { incr unconnected }
    }
}

# A routed stage is checked again by the router, fill included.
set routed [expr {$stage in {route final}}]
if {$routed} {
    set unrouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} { incr unrouted }
    }
    layout_route_check $output/violations.txt
    set file [open $output/violations.txt]
    set router_violations [regexp -all {violation type} [read $file]]
    close $file
}

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------
proc slack {corner side} {
    set scene [sta::find_scene $corner]
    list [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
         [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
}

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
foreach {corner side label} {slow max "setup SS" slow min "hold SS" fast min "hold FF"} {
    lassign [slack $corner $side] worst total
    puts $summary [format "%-30s %.1f ps" "$label WNS" $worst]
    puts $summary [format "%-30s %.1f ps" "$label TNS" $total]
}
puts $summary [format "%-30s %d" "slew, load, fanout misses" $limit_violations]
puts $summary [format "%-30s %d" "unplaced instances" $unplaced]
puts $summary [format "%-30s %d" "unconnected supply pins" $unconnected]
if {$routed} {
    puts $summary [format "%-30s %d" "unrouted nets" $unrouted]
    puts $summary [format "%-30s %d" "router violations" $router_violations]
}
foreach {corner label} [expr {$::clock_tree_built ? {slow SS fast FF} : {}}] {
    foreach {clock name} {clk "core clock" apb_clk "APB clock"} {
        lassign [dict get $clock_figures $corner $clock] early late spread
        puts $summary [format "%-30s %.1f to %.1f ps, spread %.1f ps" "$name latency $label" $early $late $spread]
    }
    lassign [dict get $clock_figures $corner tiles] early late
    puts $summary [format "%-30s %.1f to %.1f ps" "core clock at tile pins $label" $early $late]
}
close $summary
puts [read [open $output/summary.txt]]
puts [read [open $output/broadcast_hops.txt]]
