# ==============================================================================
# timing.tcl  -  placed timing and size report at the slow corner
# ==============================================================================

source [file dirname [info script]]/load.tcl

set block [ord::get_db_block]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} \
    -digits 1 > $output/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $output/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $output/limits.txt
layout_failing_paths $output/failing_paths.tsv

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------
# Buffers and ties are counted apart, and every cell by threshold voltage.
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

set summary [open $output/summary.txt w]
puts $summary [format "%-28s %.2f x %.2f um" die [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $summary [format "%-28s %d" cells $cells]
puts $summary [format "%-28s %d" "cells without buffers, ties" $logic]
puts $summary [format "%-28s %.1f um2" "cell area" $cell_area]
puts $summary [format "%-28s %.1f %%" utilization [expr {100 * $all_area / $core_area}]]
foreach flavor {R L SL} {
    puts $summary [format "%-28s %d (%.1f %%)" "flavor $flavor" $flavors($flavor) [expr {100.0 * $flavors($flavor) / $cells}]]
}
puts $summary [format "%-28s %.1f ps" "setup WNS" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "%-28s %.1f ps" "setup TNS" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $summary
puts [read [open $output/summary.txt]]
