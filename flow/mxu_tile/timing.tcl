# ==============================================================================
# timing.tcl  -  timing and size report of a tile stage
# ==============================================================================

source [file dirname [info script]]/load.tcl

set block [ord::get_db_block]

# Placed stages are timed on estimated wires, global routes on their guides
# and detailed routes on extracted parasitics.
switch -- $stage {
    groute  { estimate_parasitics -global_routing }
    route   -
    final   { layout_extract $platform/rcx_patterns.rules }
    default { estimate_parasitics -placement }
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
layout_failing_paths $output/failing_paths.tsv

# Latency and skew over the register and memory clock pins, at each corner,
# once the tree stands
set clock_figures {}
foreach corner [expr {$::clock_tree_built ? {slow fast} : {}}] {
    report_clock_latency -scenes $corner -digits 1 > $output/latency_$corner.txt
    set file [open $output/latency_$corner.txt]
    set text [read $file]
    close $file
    if {![regexp -line {^\s*([-\d.]+)\s+([-\d.]+) latency$} $text -> early late]} {
        error "timing: no latency in $output/latency_$corner.txt"
    }
    dict set clock_figures $corner [list $early $late [expr {$late - $early}]]
}
if {$::clock_tree_built} { report_clock_skew -digits 1 > $output/skew.txt }

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------
# Taps and fillers are left out of the count, buffers and ties are counted
# apart, and every cell by threshold voltage.
set cells     0
set logic     0
set cell_area 0.0
set all_area  0.0
array set flavors {R 0 L 0 SL 0}
set dbu [$block getDbUnitsPerMicron]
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
set core      [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set die       [$block getDieArea]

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
puts $summary [format "%-28s %.2f x %.2f um" die [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $summary [format "%-28s %d" cells $cells]
puts $summary [format "%-28s %d" "cells without buffers, ties" $logic]
puts $summary [format "%-28s %.1f um2" "cell area" $cell_area]
puts $summary [format "%-28s %.1f %%" utilization [expr {100 * $all_area / $core_area}]]
foreach flavor {R L SL} {
    puts $summary [format "%-28s %d (%.1f %%)" "flavor $flavor" $flavors($flavor) [expr {100.0 * $flavors($flavor) / $cells}]]
}
foreach {corner side label} {slow max "setup SS" slow min "hold SS" fast min "hold FF"} {
    lassign [slack $corner $side] worst total
    puts $summary [format "%-28s %.1f ps" "$label WNS" $worst]
    puts $summary [format "%-28s %.1f ps" "$label TNS" $total]
}
puts $summary [format "%-28s %d" "slew, load, fanout misses" $limit_violations]
puts $summary [format "%-28s %d" "unplaced instances" $unplaced]
puts $summary [format "%-28s %d" "unconnected supply pins" $unconnected]
if {$routed} {
    puts $summary [format "%-28s %d" "unrouted nets" $unrouted]
    puts $summary [format "%-28s %d" "router violations" $router_violations]
}
foreach {corner label} [expr {$::clock_tree_built ? {slow SS fast FF} : {}}] {
    lassign [dict get $clock_figures $corner] early late spread
    puts $summary [format "%-28s %.1f to %.1f ps, spread %.1f ps" "clock latency $label" $early $late $spread]
}
close $summary
puts [read [open $output/summary.txt]]
