# ==============================================================================
# clock_tree.tcl  -  cluster clock trees and timing repair
# ==============================================================================

source [file dirname [info script]]/load.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------
# The core clock enters on the south edge and climbs the spine to the top's
# registers, its clock gates and the six tile clock pins. Each tile's timing
# view carries the insertion delay of its own tree as the clock pin's clock
# tree paths, and the tree builder balances the top's registers against that,
# so they come out later than the tile pins. A latency set on the tile pins in
# the constraints would be ignored. The APB clock gets a small tree of its own.
set clock_slew 60
set clock_skew 30
layout_clock_tree_bounded $clock_slew $clock_skew
report_cts -out_file $output/clock_tree.txt

# ------------------------------------------------------------------------------
# Constraints on the tree
# ------------------------------------------------------------------------------
# The port budgets now count from the registers' mean clock arrival, so the
# constraints are read again with the tree marked as built.
odb::dbBoolProperty_create $block clock_tree_built 1
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Tile clock pins
# ------------------------------------------------------------------------------
# The tree builder takes the view's latest path, the tile's last register, so
# the top's registers land about 45 ps after the tile's mean at SS. Buffers
# before each tile's clock pin delay it until the pin's arrival plus the tile's
# mean latency (TILE_CLOCK_LATENCY, at SS) meets the top's mean register
# arrival, within half a buffer, so the tile ports keep the budgets that they
# were built for.
proc clock_arrival_at {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    set at [string first "(clk ^) r " $text]
    if {$at < 0 || [scan [string range $text $at+10 end] %f:%f early late] != 2} {
        error "clock tree: no arrival of clk at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

set registers  [dict get [::clock_arrival::sinks clk] slow]
set mean       [::clock_arrival::mean $registers]
set target     [expr {$mean - $::env(TILE_CLOCK_LATENCY)}]
set delay_cell BUFx4_ASAP7_75t_R
puts [format "tile clock pins: top registers at %.1f ps, tile pins aimed at %.1f ps" $mean $target]
foreach index {0 1 2 3 4 5} {
    set pin [get_pins u_tile$index/clk]
    lassign [[[$block findInst u_tile$index] findITerm clk] getAvgXY] - x y
    set before [clock_arrival_at $pin]
    set count  0
    set step   0.0
    while {[set gap [expr {$target - [clock_arrival_at $pin]}]] > max(8.0, $step / 2)} {
        if {[incr count] > 12} { error "clock tree: u_tile$index/clk stays early after 12 buffers" }
        set buffer [insert_buffer -buffer_cell $delay_cell -load_pins $pin \
                        -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
                        -buffer_name clkdelay_tile$index -net_name clknet_delay_tile$index]
        set_dont_touch $buffer
        estimate_parasitics -placement
        set step [expr {$gap - ($target - [clock_arrival_at $pin])}]
    }
    puts [format "tile clock pins: u_tile%d/clk from %.1f to %.1f ps with %d buffers" \
              $index $before [clock_arrival_at $pin] $count]
}

# ------------------------------------------------------------------------------
# Timing repair at both corners
# ------------------------------------------------------------------------------
# Hold is repaired at the fast corner with a margin, since the tiles' views
# leave out the few picoseconds by which flat timing across the hierarchy
# reads worse.
estimate_parasitics -placement
layout_repair_design
repair_timing -setup -hold -hold_margin $::env(HOLD_MARGIN)
layout_repair_design
detailed_placement
global_connect
check_placement -verbose

save_stage
