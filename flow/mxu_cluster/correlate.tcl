# ==============================================================================
# correlate.tcl  -  estimated against extracted timing of a stage
# ==============================================================================

source [file dirname [info script]]/load.tcl

set block [ord::get_db_block]

# Placed stages are timed on estimated wires, global routes on their guides
# and detailed routes on extracted parasitics, as in the stage reports.
switch -- $stage {
    route_global {
        set wires global_route
        layout_estimate_by_rules $platform/rcx_patterns.rules
        estimate_parasitics -global_routing
    }
    route        -
    eco          -
    final        { set wires extraction; layout_extract $platform/rcx_patterns.rules }
    default      { set wires placement; estimate_parasitics -placement }
}

# ------------------------------------------------------------------------------
# Setup slack of the endpoints
# ------------------------------------------------------------------------------
# Register inputs, clock gate enables and output ports at SS. The 95th
# percentile is the slack that 95% of the timed endpoints meet or exceed.
proc percentile {values share} {
    set sorted [lsort -real $values]
    lindex $sorted [expr {int(round($share * ([llength $sorted] - 1)))}]
}

set slacks {}
foreach pin [concat [all_registers -data_pins] [get_pins -quiet -hierarchical */ENA] [all_outputs]] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && abs($slack) < 1e6} { lappend slacks $slack }
}
if {![llength $slacks]} { error "correlate: no endpoint has a setup slack" }

# ------------------------------------------------------------------------------
# Register clock arrival
# ------------------------------------------------------------------------------
# The midpoint of early and late arrival at SS, as the port budgets count it,
# over the top's own registers. Before the tree the clock is ideal.
set sinks [::clock_arrival::sinks clk]
if {[dict size $sinks]} {
    set arrivals [dict values [dict get $sinks slow]]
    set clock_figures [format "%8.1f %8.1f %8.1f" [percentile $arrivals 0.05] [percentile $arrivals 0.5] \
                           [percentile $arrivals 0.95]]
} else {
    set clock_figures [format "%8s %8s %8s" ideal ideal ideal]
}

set file [open $output/correlation.txt w]
puts $file [format "%-13s %-14s %8.1f %8.1f %8.1f %s" $stage $wires [sta::time_sta_ui [sta::worst_slack_cmd max]] \
                [percentile $slacks 0.05] [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]] \
                $clock_figures]
close $file

# ------------------------------------------------------------------------------
# Branch registers
# ------------------------------------------------------------------------------
# For each gated branch, the mean clock arrival of its registers against that
# of the hub registers that launch into it, at SS and FF, with the worst setup
# (SS) and hold (FF) slack into the branch and on to the tile's pins, and of
# the tile's credit return. The figures need the tree.
proc gated_sinks {gate} {
    set found {}
    set nets  [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst   [$term getInst]
            set master [[$inst getMaster] getName]
            if {[string match *DFF* $master] || [string match SDF* $master]} {
                lappend found [$inst getName]
            } elseif {[regexp {^(BUF|HB|INV)} $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    if {![llength $found]} { error "correlate: no register behind [$gate getName]" }
    return $found
}

proc gate_named {pattern} {
    foreach inst [$::block getInsts] {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} { return $inst }
    }
    error "correlate: no clock gate is named $pattern"
}

proc mean_arrival {registers corner} {
    set sum 0.0
    foreach pin [pins_of $registers CLK] {
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
        if {[scan [string range $text [string first "(clk ^) r " $text]+10 end] %f:%f early late] != 2} {
            error "correlate: no arrival of clk at [get_full_name $pin]"
        }
        set sum [expr {$sum + ($early + $late) / 2}]
    }
    expr {$sum / [llength $registers]}
}

proc worst {side corner args} {
    set paths [find_timing_paths -path_delay $side -scenes $corner {*}$args]
    if {![llength $paths]} { return "" }
    format %.1f [get_property [lindex $paths 0] slack]
}

proc pins_of {registers pin} { get_pins [lmap name $registers { string cat $name / $pin }] }

if {$::clock_tree_built} {
    set file [open $output/branch_skew.txt w]
    puts $file [format "%-20s %8s %8s %8s %8s %8s %8s %8s %8s" branch skew_SS skew_FF in_setup in_hold \
                    out_setup out_hold credit_setup credit_hold]
    foreach {unit hub_gate} {u_bcast u_cg_hub u_wload u_cg_main} {
        set hub [gated_sinks [gate_named $unit.$hub_gate.u_icg]]
        foreach index {0 1 2 3 4 5} {
            set branch [gated_sinks [gate_named "$unit.g_branch\\\[$index\\\].u_cg_branch.u_icg"]]
            set skews  [lmap corner {slow fast} {
                expr {[mean_arrival $branch $corner] - [mean_arrival $hub $corner]}
            }]
            set tile    [get_pins u_tile$index/* -filter "direction == input"]
            set credit  [get_pins u_tile$index/wl_credit]
            puts $file [format "%-20s %8.1f %8.1f %8s %8s %8s %8s %8s %8s" $unit.g_branch\[$index\] {*}$skews \
                            [worst max slow -from [pins_of $hub CLK] -to [pins_of $branch D]] \
                            [worst min fast -from [pins_of $hub CLK] -to [pins_of $branch D]] \
                            [worst max slow -from [pins_of $branch CLK] -to $tile] \
                            [worst min fast -from [pins_of $branch CLK] -to $tile] \
                            [worst max slow -through $credit] [worst min fast -through $credit]]
        }
    }
    close $file
}
puts [read [open $output/correlation.txt]]
if {$::clock_tree_built} { puts [read [open $output/branch_skew.txt]] }
