# ==============================================================================
# global_route.tcl  -  global routes, repair on them, antenna check
# ==============================================================================

source [file dirname [info script]]/load.tcl

# ------------------------------------------------------------------------------
# Global routes
# ------------------------------------------------------------------------------
# The route must end without overflow, since the router stops the stage
# otherwise; detailed routing is only worth starting from a clean one.
global_route -verbose -congestion_report_file $output/congestion.txt
estimate_parasitics -global_routing

# ------------------------------------------------------------------------------
# Timing repair on routed wires
# ------------------------------------------------------------------------------
# Repair aims 5% under the libraries' 320 ps slew limit. Extraction after the
# detailed route reads the long scan-enable branches up to 2 ps slower than
# these global-route estimates, and repair otherwise stops right at the limit.
set_max_transition 304 [current_design]

global_route -start_incremental
layout_repair_design
repair_timing -setup -hold -hold_margin $::env(HOLD_MARGIN)
layout_repair_design
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Setup must be nearly met here, within 2% of the period, or the detailed
# route would only carry the miss forward.
set period [get_property [get_clocks clk] period]
set setup  [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold   [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "global route: setup %.1f ps, hold %.1f ps" $setup $hold]
if {$setup < -0.02 * $period} {
    error [format "global route: setup misses by %.1f ps, more than 2%% of the period" [expr {-$setup}]]
}

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------
# The kit's technology LEF gives no antenna rules and the library has no
# diode, so the check must find nothing and there is nothing to repair with.
set antennas [check_antennas -report_file $output/antennas.txt]
if {$antennas} { error "global route: $antennas antenna violations, and the kit has no diode" }

save_stage
