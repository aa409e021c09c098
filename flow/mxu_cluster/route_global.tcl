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
# Test mode
# ------------------------------------------------------------------------------
# The test mode reaches the six tiles' pins and a few gates as one net of
# 420 um up the spine from its pin on the south edge. The repair before
# routing reads it on the estimates' M4 to M7 and leaves it as it is, and the
# router laid it on M2 and M3, where sign-off read a slew of 0.39 ns at tile
# 5's pin (limit 0.32 ns, run 12). Its net, and any buffers' nets behind it,
# are kept on M5 to M7, as the clock nets are.
proc buffer_tree_nets {port} {
    set nets [list [[ord::get_db_block] findNet $port]]
    set found {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        lappend found [$net getName]
        foreach term [$net getITerms] {
            set inst [$term getInst]
            if {![$term isInputSignal] || ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
            }
        }
    }
    return $found
}
set test_nets [buffer_tree_nets test_mode]
puts "global route: [llength $test_nets] nets of the test mode on M5 to M7"
layout_net_layers [get_nets $test_nets] M5-M7

# ------------------------------------------------------------------------------
# M7 straps over the spine
# ------------------------------------------------------------------------------
# A routing cell over a pair of M5 and M7 straps in the spine keeps 14 or 15
# of the 30 or 31 vertical tracks of the others, and on run 17's database
# the global route after the tree overflowed most in those columns: by 181
# tracks at tile 4's foot, where the buses to tiles 4 and 5 climb past tile
# 4's own result wires, and by 169 at the mouth of the channel below tile 5,
# where tile 5's results turn west and those buses still climb. The M7
# straps there give way once the tree stands, so that the placement and the
# tree stay those that the earlier stages judged (cut in the grid itself,
# the straps changed the placement, and the tree then put the activation
# port's registers 57 ps after the port reference at FF, run 18):
# - over the mouth, from tile 4's upper edge to tile 5's lower edge, both
#   pairs; the spine's rails there are fed by its M5 straps and by the
#   channel's M6 straps, which run west to the M7 straps over the channel;
# - beside tile 4, from the notch to its upper edge, the eastern pair; the
#   spine's M6 straps there take their current from the western pair.
proc cut_straps {names x0 x1 y0 y1} {
    set block  [ord::get_db_block]
    set metals [lmap name $names { [ord::get_db_tech] findLayer $name }]
    set cut 0
    foreach net_name {VDD VSS} {
        foreach wire [[$block findNet $net_name] getSWires] {
            foreach box [$wire getWires] {
                if {[$box xCenter] <= $x0 || [$box xCenter] >= $x1} continue
                if {[$box isVia]} {
                    set via [$box getBlockVia]
                    if {$via eq "NULL" || ([$via getTopLayer] ni $metals && [$via getBottomLayer] ni $metals)} continue
                    if {[$box yCenter] > $y0 && [$box yCenter] < $y1} { odb::dbSBox_destroy $box }
                    continue
                }
                set metal [$box getTechLayer]
                if {$metal ni $metals || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
                lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
                odb::dbSBox_destroy $box
                if {$bottom < $y0} { odb::dbSBox_create $wire $metal $left $bottom $right $y0 STRIPE }
                if {$top > $y1}    { odb::dbSBox_create $wire $metal $left $y1 $right $top STRIPE }
                incr cut
            }
        }
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    puts [format "global route: %d straps on %s over the spine cut from %.1f to %.1f um" \
              $cut [join $names ,] [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}
set block    [ord::get_db_block]
set tile4    [[$block findInst u_tile4] getBBox]
set tile5    [[$block findInst u_tile5] getBBox]
set spine_x0 [$tile4 xMax]
set spine_x1 [[[$block findInst u_tile3] getBBox] xMin]
set notch_y  [[[$block findInst u_tile1] getBBox] yMax]
cut_straps {M7} $spine_x0 $spine_x1 [$tile4 yMax] [$tile5 yMin]
cut_straps {M7} [expr {($spine_x0 + $spine_x1) / 2}] $spine_x1 $notch_y [$tile4 yMax]

# ------------------------------------------------------------------------------
# Long nets
# ------------------------------------------------------------------------------
# In run 17 the detailed route led eight nets of 87 to 103 um round the front
# band's crowded neck, down over tile 3 on M7 and back up the spine, with 316
# to 328 um of wire each, although their global routes ran straight. Seven of
# them carried column masks to tiles 4 and 5, whose setup the tree's estimate
# read at +161.6 ps and the routed design at -164.5 ps. Every signal net of
# two to five pins whose pins span 40 um or more is now held to about its
# shortest route (half as much again for two pins, twice for more, plus
# 40 um), so that the routers lead shorter nets round a crowded cut instead.
proc net_span {net} {
    set xs {}
    set ys {}
    foreach term [$net getITerms] {
        lassign [$term getAvgXY] found x y
        if {$found} { lappend xs $x; lappend ys $y }
    }
    foreach term [$net getBTerms] {
        set box [$term getBBox]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
    }
    if {[llength $xs] < 2} { return 0.0 }
    expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])
           + ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($::dbu)}
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set held_layers [dict create]
foreach name [concat $clock_nets $test_nets] { dict set held_layers $name 1 }
set held 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [dict exists $held_layers [$net getName]]} continue
    set pins [expr {[$net getITermCount] + [$net getBTermCount]}]
    if {$pins < 2 || $pins > 5} continue
    set span [net_span $net]
    if {$span < 40.0} continue
    set stretch [expr {$pins == 2 ? 1.5 : 2.0}]
    layout_net_length [get_nets [$net getName]] [expr {$stretch * $span + 40.0}]
    incr held
}
puts "global route: $held long nets held to about their shortest route"

# The tiles' outputs drive their wires with the tile's own output stage,
# which no repair at the top can size, and sign-off holds them to 320 ps of
# slew at SS. In a trial of run 21 the router took 57.8 um for the 45.8 um
# that rs_data[191] of tile 5 took in run 19, and its slew read 340 ps. Each
# two-pin net from a tile output is held to 1.1 times its span plus 5 um.
# The routers take the bound as a goal, and four of tile 5's wires still came
# out long in the next trial, so the ECO moves the first cell of any that do.
set tile_outputs 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getITermCount] != 2 || [$net getBTermCount]} continue
    set from_tile 0
    foreach term [$net getITerms] {
        if {[$term isOutputSignal] && [[[$term getInst] getMaster] isBlock]} { set from_tile 1 }
    }
    if {!$from_tile} continue
    set span [net_span $net]
    if {$span < 20.0} continue
    layout_net_length [get_nets [$net getName]] [expr {1.1 * $span + 5.0}]
    incr tile_outputs
}
puts "global route: $tile_outputs tile output nets held to about their shortest route"

# The clock tree's trunk nets are held closer still. In a trial that left
# the placement and the tree of run 18 as they were (trial R), the routers
# led the trunk net clknet_10_3_0_clk, three pins 155 um apart, over 244 um
# of wire (181 um in run 18) and clknet_10_1_0_clk, two pins 127 um apart,
# over 167 um: the slew at the next buffer doubled, every register below it
# was clocked 27 ps later at SS than the tree had been built for, and the
# ECO ended at -6.0 ps of setup (weight port) and -2.6 ps of hold. With the
# bounds below, the same trial ended at +2.9 and +9.8 ps. In run 18 no trunk net of up to six pins took more than 1.27 times
# its span. Each is now held to 1.1 times its span plus 15 um for two pins,
# and 1.2 times plus 15 um for three to six. The routers take the bound as a
# goal: in run 19 the longest, clknet_10_3_0_clk again, took 206 um.
set trunks 0
foreach name $clock_nets {
    set net  [$block findNet $name]
    set pins [expr {[$net getITermCount] + [$net getBTermCount]}]
    if {$pins < 2 || $pins > 6} continue
    set span [net_span $net]
    if {$span < 40.0} continue
    set length [expr {$pins == 2 ? 1.1 * $span + 15.0 : 1.2 * $span + 15.0}]
    layout_net_length [get_nets $name] $length
    incr trunks
}
puts "global route: $trunks clock trunk nets held to about their shortest route"

# ------------------------------------------------------------------------------
# Global routes
# ------------------------------------------------------------------------------
# Overflow is reported, not fatal. The summary carries it, and CI fails on it
# unless the pending list holds the row, since the detailed route has so far
# closed what the global route leaves.
global_route -verbose -allow_congestion -congestion_report_file $output/congestion.txt

# The global routes are timed with the extraction rules. With the platform's
# one figure a layer, the clock read the top's registers 55 to 118 ps later
# than extraction of the routed design did (run 18, build of 0e123dc), its
# trunk's wires about half again as slow; with the rules, within 12 ps.
layout_estimate_by_rules $platform/rcx_patterns.rules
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
# No repair here
# ------------------------------------------------------------------------------
# On the global routes the clock estimate read the registers 100 to 200 ps
# later and twice as spread as extraction did, and repair on it made setup
# worse (run 09). Setup and hold are repaired on extracted parasitics after
# the detailed route; the estimate on the extraction rules has not yet been
# tried for repair.
puts [format "global route: setup %.1f ps, hold %.1f ps" \
          [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

save_stage
