# ==============================================================================
# route_global.tcl  -  global routes of the clocked cluster, repair on them
# ==============================================================================

source [file dirname [info script]]/load.tcl

source [file dirname [info script]]/route_layers.tcl

# ------------------------------------------------------------------------------
# Clock nets
# ------------------------------------------------------------------------------
# Left to itself the router takes most clock wires on M2 and M3, whose
# resistance added about 300 ps to the tree's latency, while the tree was
# built for M5.
set clock_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} { lappend clock_nets [$net getName] }
}
layout_net_layers [get_nets $clock_nets] M5-M7

# ------------------------------------------------------------------------------
# Global routes
# ------------------------------------------------------------------------------
# A route with overflow stops the stage, since detailed routing is only worth
# starting from a clean one. ROUTE_ALLOW_CONGESTION=1 lets a trial go on.
set congestion [expr {[info exists ::env(ROUTE_ALLOW_CONGESTION)] && $::env(ROUTE_ALLOW_CONGESTION)}]
global_route -verbose -congestion_report_file $output/congestion.txt {*}[expr {$congestion ? "-allow_congestion" : ""}]
estimate_parasitics -global_routing

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------
# The kit's technology LEF gives no antenna rules, so the check should find
# nothing. Whatever it finds is bridged on the global routes and must be gone
# before the stage ends.
set antennas [check_antennas -report_file $output/antennas.txt]
if {$antennas} {
    global_route -start_incremental
    layout_repair_antennas
    global_route -end_incremental
    set antennas [check_antennas -report_file $output/antennas.txt]
    if {$antennas} { error "global route: $antennas antenna violations remain after repair" }
}

# ------------------------------------------------------------------------------
# Timing repair on routed wires
# ------------------------------------------------------------------------------
# A trial skips the repair. On a route with overflow the guides detour, and
# repair on them once took the channels from 39,000 cells to 153,000.
if {!$congestion} {
    global_route -start_incremental
    layout_repair_design
    repair_timing -setup -hold -hold_margin $::env(HOLD_MARGIN)
    layout_repair_design
    detailed_placement
    global_connect
    global_route -end_incremental
    estimate_parasitics -global_routing
}

# Setup must be nearly met here, within 2% of the period, or the detailed
# route would only carry the miss forward. A trial only reports it.
set period [get_property [get_clocks clk] period]
set setup  [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold   [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "global route: setup %.1f ps, hold %.1f ps" $setup $hold]
if {$setup < -0.02 * $period && !$congestion} {
    error [format "global route: setup misses by %.1f ps, more than 2%% of the period" [expr {-$setup}]]
}

save_stage
