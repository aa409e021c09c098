# ==============================================================================
# eco.tcl  -  timing repair of the routed cluster on extracted wires
# ==============================================================================

source [file dirname [info script]]/load.tcl

# ------------------------------------------------------------------------------
# Repair rounds
# ------------------------------------------------------------------------------
# Each round repairs on extracted parasitics, routes the changed nets in
# detail and extracts again, and a round that loses is undone. Hold is
# repaired here rather than on the global routes, whose clock estimate reads
# the registers up to 200 ps later and more spread than extraction does.
set rules      $platform/rcx_patterns.rules
set route_args [list -bottom_routing_layer M2 -top_routing_layer M7]
layout_extract $rules
puts [format "eco: before, setup %.1f ps, hold %.1f ps" \
          [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# The clock nets keep the wires of the detailed route. Their layer range
# from the global route is lifted, so that a round that moves a register pin
# is not judged on a few microns of clock wire below M5.
set clock_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} { lappend clock_nets [$net getName] }
}
layout_net_layers_free [get_nets $clock_nets]

# test_mode stays held by case analysis, so that the rounds time the
# functional paths alone (run 10 lifted it here, and the rounds spent 94 ps
# of setup on test paths). scan_en is let free for the rounds: a net under
# case analysis has no slew in the timer, and its routed tree was left over
# the slew limit that sign-off reads at the scan-enable pins (0.36 ns, run
# 11). Its own paths and the shift paths into the scan inputs are taken out
# of setup meanwhile, since the functional mode never uses them, and the case
# analysis is set again after the rounds.
set scan_enable [get_ports scan_en]
unset_case_analysis $scan_enable
set_false_path -from $scan_enable
set_false_path -setup -to [get_pins */SI]
#
# The rounds keep 6 ps of setup in hand: sign-off read the worst ends up to
# 5 ps below the flow's own extraction (run 12).
layout_routed_repair $rules $::env(HOLD_MARGIN) $route_args $::env(ECO_ROUNDS) 6
set_case_analysis 0 $scan_enable

# The test mode stays held through the rounds, and the timer gives a net
# under case analysis a slew of its own, not its wire's: 0.29 ns held against
# 0.37 ns free at tile 5's pin (run 12). Once the rounds are done, the nets
# are repaired for slew with the test mode free, slow clock leaves are sized
# up, and the new cells are placed and routed.
set test_mode [get_ports test_mode]
unset_case_analysis $test_mode
layout_extract $rules
global_route -start_incremental
layout_repair_design 10

# Sign-off holds the registers' clock pins to 60 ps of slew at TT, which the
# flow does not time. At SS the same pins read 1.13 times their TT slew
# (68.4 against 60.4 ps at the worst, a leaf of 100 um, run 12), so a leaf
# buffer whose registers read over 66 ps at SS is given the next larger size.
set leaf_sizes {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL
                BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set slow_leaves {}
foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max_rise] <= 66.0 && [get_property $pin slew_max_fall] <= 66.0} continue
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    dict set slow_leaves [get_full_name [get_cells -of_objects $driver]] 1
}
foreach leaf [dict keys $slow_leaves] {
    set size [lsearch $leaf_sizes [get_property [get_cells $leaf] ref_name]]
    if {$size < 0 || $size == [llength $leaf_sizes] - 1} { error "eco: clock leaf $leaf has no larger size" }
    replace_cell [get_cells $leaf] [lindex $leaf_sizes [expr {$size + 1}]]
    puts "eco: clock leaf $leaf to [lindex $leaf_sizes [expr {$size + 1}]]"
}
detailed_placement
global_route -end_incremental
detailed_route {*}$route_args
set_case_analysis 0 $test_mode
global_connect
layout_extract $rules
puts [format "eco: after, setup %.1f ps, hold %.1f ps" \
          [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# ------------------------------------------------------------------------------
# Route check
# ------------------------------------------------------------------------------
layout_route_check $output/violations.txt
set file [open $output/violations.txt]
set violations [regexp -all {violation type} [read $file]]
close $file
puts "eco: $violations router violations"
set report [open $output/route.txt w]
puts $report [format "%-30s %d" "router violations" $violations]
close $report

save_stage
