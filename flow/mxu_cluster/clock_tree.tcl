# ==============================================================================
# clock_tree.tcl  -  cluster clock trees and timing repair
# ==============================================================================

source [file dirname [info script]]/load.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Settings to the channel
# ------------------------------------------------------------------------------
# The register file stands in the east band and job control's copies of its
# thresholds and column masks at the front end's west end, so each setting
# ran the front band's length to its copy: 57 of the 450 nets across the band
# at x 283 um in run 19. Once the tree stands, each of these registers moves
# to the channel between tiles 2 and 3, straight below its copy, so that the
# wire rises over tile 3 on M7, with the gate that holds its value. Each group
# that shared a clock buffer gets a copy of it for each stretch of up to
# 50 um of the channel that its registers take, placed among them, on the
# input of the leaf of the same clock that stands nearest: the old buffer's
# wire down to the channel left their clock pins at 176 ps of slew at TT
# (limit 60 ps, a trial of run 21); one copy at the centre of a group that
# spread over 166 um left its far registers, 83 um away, at 61.8 ps (run
# 22); and copies on the old buffer's input, 228 um from the stretch at
# x 172 um, read 327 ps of slew at their input (limit 320 ps, a trial of run
# 23). The tree above every other register stays as it was. The buffers on
# their old data wires go, and the repairs that follow buffer the new ones.
proc settings_to_channel {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set row   [expr {round(0.27 * $dbu)}]
    set tile3 [[$block findInst u_tile3] getBBox]
    set top   [expr {int(floor(([$tile3 yMin] - $dbu) / double($row))) * $row}]
    set rows  30
    set moved 0
    set path_buffers {}
    set leaves [dict create]
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {![regexp {^u_regs\.(thresh|col_mask)_q\[} $name]} continue

        # Copies in the front band, through buffers
        set xs {}
        set buffers {}
        set nets {}
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { lappend nets [$term getNet] }
        }
        for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
            set next {}
            foreach net $nets {
                foreach term [$net getITerms] {
                    if {![$term isInputSignal]} continue
                    set load [$term getInst]
                    if {[regexp {^(BUF|HB|INV)} [[$load getMaster] getName]] && ![$load isDoNotTouch]} {
                        lappend buffers $load
                        lappend next [[$load findITerm Y] getNet]
                    } elseif {[lindex [$load getLocation] 1] >= [$tile3 yMax]} {
                        lappend xs [lindex [$load getLocation] 0]
                    }
                }
            }
            set nets $next
        }
        if {![llength $xs]} continue
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {$top - (1 + $moved % $rows) * $row}]
        $inst setLocation $x $y
        lappend path_buffers {*}$buffers

        set data [[$inst findITerm D] getNet]
        if {$data ne "NULL" && [llength [$data getITerms]] == 2} {
            foreach term [$data getITerms] {
                set gate [$term getInst]
                if {[$term isOutputSignal] && ![[$gate getMaster] isSequential]} {
                    $gate setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
                }
            }
        }

        set clock [[$inst findITerm CLK] getNet]
        foreach term [$clock getITerms] {
            if {[$term isOutputSignal]} { dict lappend leaves [[$term getInst] getName] [list $inst $x $y] }
        }
        incr moved
    }

    # A clock buffer among each stretch of a group, on the input of the leaf
    # of the same clock that stands nearest to the stretch
    set others {}
    foreach inst [$block getInsts] {
        if {[regexp {^clkbuf_leaf_\d+_(.+)$} [$inst getName] -> clock]} {
            lassign [$inst getLocation] x y
            lappend others [list $inst $clock $x $y]
        }
    }
    set stretch [expr {50 * $dbu}]
    set count 0
    dict for {leaf_name sinks} $leaves {
        set leaf  [$block findInst $leaf_name]
        regexp {^clkbuf_leaf_\d+_(.+)$} $leaf_name -> leaf_clock
        set parts {}
        set part  {}
        foreach sink [lsort -integer -index 1 $sinks] {
            if {[llength $part] && [lindex $sink 1] - [lindex $part 0 1] > $stretch} {
                lappend parts $part
                set part {}
            }
            lappend part $sink
        }
        lappend parts $part
        foreach part $parts {
            set buffer [odb::dbInst_create $block [$leaf getMaster] clkbuf_settings_$count]
            set net    [odb::dbNet_create $block clknet_settings_$count]
            $net setSigType CLOCK
            [$buffer findITerm Y] connect $net
            set sum_x 0
            set sum_y 0
            foreach sink $part {
                lassign $sink inst x y
                set term [$inst findITerm CLK]
                $term disconnect
                $term connect $net
                incr sum_x $x
                incr sum_y $y
            }
            set cx [expr {$sum_x / [llength $part]}]
            set cy [expr {$sum_y / [llength $part]}]
            set nearest $leaf
            set best    inf
            foreach other $others {
                lassign $other inst clock x y
                if {$clock ne $leaf_clock} continue
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$distance < $best} { set best $distance; set nearest $inst }
            }
            [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
            $buffer setLocation $cx $cy
            $buffer setPlacementStatus PLACED
            puts [format "settings: clkbuf_settings_%d for %d registers on the input of %s, %.1f um away" \
                      $count [llength $part] [$nearest getName] [expr {$best / double($dbu)}]]
            incr count
        }
    }

    set path_buffers [lsort -unique $path_buffers]
    if {[llength $path_buffers]} {
        remove_buffers [get_cells [lmap inst $path_buffers { $inst getName }]]
    }
    puts "settings: $moved register file cells moved to the channel, $count clock buffers, [llength $path_buffers] buffers removed"
}

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------
# The core clock enters on the south edge and climbs the spine to the top's
# registers, its clock gates and the six tile clock pins. Each tile's timing
# view carries the insertion delay of its own tree as the clock pin's clock
# tree paths, and the tree builder balances the top's registers against that,
# so they come out later than the tile pins. A latency set on the tile pins in
# the constraints would be ignored. The APB clock gets a small tree of its own.
#
# The tree is built of SLVT buffers. With the builder's own choice (RVT) the
# top's registers sat 757 ps after the clock pin at SS and 427 ps at FF (run
# 11), and the 5% derates on the parts of the tree that a path's two ends do
# not share cost it 0.1 times that: a port path, whose reference register
# shares nothing with its capture register, lost 75 ps of setup at SS and
# needed 43 ps more hold at FF. SLVT buffers are also slowed less at SS, so
# hold delay at FF costs less setup at SS.
set clock_slew 60
set clock_skew 30
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL
                   BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
layout_clock_tree_bounded $clock_slew $clock_skew $clock_buffers BUFx24_ASAP7_75t_SL
report_cts -out_file $output/clock_tree.txt
settings_to_channel
detailed_placement
global_connect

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
# Delay before a clock pin
# ------------------------------------------------------------------------------
# Buffers go one at a time before the pin, each beside it, until the arrival
# that the command prefix reads is within half a buffer of the target (and no
# further than 8 ps).
proc clock_arrival_at {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    set at [string first "(clk ^) r " $text]
    if {$at < 0 || [scan [string range $text $at+10 end] %f:%f early late] != 2} {
        error "clock tree: no arrival of clk at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

proc delay_clock_pin {inst pin_name name measure target} {
    lassign [[$inst findITerm $pin_name] getAvgXY] - x y
    set pin      [get_pins [$inst getName]/$pin_name]
    set location [list [expr {$x / $::dbu}] [expr {$y / $::dbu}]]
    set before   [{*}$measure]
    set count    0
    set step     0.0
    while {[set gap [expr {$target - [{*}$measure]}]] > max(8.0, $step / 2)} {
        if {[incr count] > 12} { error "clock tree: $name stays early after 12 buffers" }
        set buffer [insert_buffer -buffer_cell $::delay_cell -load_pins $pin -location $location \
                        -buffer_name clkdelay_$name -net_name clknet_delay_$name]
        set_dont_touch $buffer
        estimate_parasitics -placement
        set step [expr {$gap - ($target - [{*}$measure])}]
    }
    list $before [{*}$measure] $count
}

set delay_cell BUFx4_ASAP7_75t_R

# ------------------------------------------------------------------------------
# Branch clock gates
# ------------------------------------------------------------------------------
# The tree builder balances the gated branches coarsely. The branch registers
# beside each tile came out 10 to 30 ps (mean) before the hub registers that
# launch into them, and with the late and early derates on the parts of the
# tree that the two do not share, every hub to branch path lost 70 to 115 ps
# of setup. Buffers before each branch gate's clock pin bring its registers to
# the hub's mean arrival plus a lead, which covers most of that derate. The
# branch to tile paths have over 150 ps to spare, and the hub to branch hops
# are long enough to keep hold at FF. The ungated credit and valid registers
# of each branch stay on the tree.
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
                lappend found [get_pins [$inst getName]/[[$term getMTerm] getName]]
            } elseif {[regexp {^(BUF|HB|INV)} $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    if {![llength $found]} { error "clock tree: no register behind [$gate getName]" }
    return $found
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [clock_arrival_at $pin]}] }
    expr {$sum / [llength $pins]}
}

proc gate_named {pattern} {
    foreach inst [$::block getInsts] {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} { return $inst }
    }
    error "clock tree: no clock gate is named $pattern"
}

# A clock gate and the copies that the tree builder made of it, each of which
# drives its own share of the gate's registers. A copy's name is the gate's,
# with dots and brackets as underscores, behind clone_N_.
proc gate_family {pattern} {
    set gate [gate_named $pattern]
    set flat [regsub -all {[.\[\]]} [string map {\\ {}} [$gate getName]] _]
    set family [list $gate]
    foreach inst [$::block getInsts] {
        if {[regexp "^clone_\\d+_[string map {[ \\[ ] \\]} $flat]\$" [$inst getName]]} { lappend family $inst }
    }
    return $family
}

proc family_sinks {family} {
    set sinks {}
    foreach gate $family { lappend sinks {*}[gated_sinks $gate] }
    return $sinks
}

set branch_lead 40.0
set branches [open $output/clock_branches.txt w]
puts $branches [format "%-28s %10s %10s %10s %8s" gate hub_ps before_ps after_ps buffers]
foreach {unit hub_gate} {u_bcast u_cg_hub u_wload u_cg_main} {
    set hub_mean [mean_arrival [family_sinks [gate_family $unit.$hub_gate.u_icg]]]
    foreach index {0 1 2 3 4 5} {
        set copy 0
        foreach gate [gate_family "$unit.g_branch\\\[$index\\\].u_cg_branch.u_icg"] {
            set sinks  [gated_sinks $gate]
            set result [delay_clock_pin $gate CLK [string trimleft $unit u_]_branch${index}_$copy \
                            [list mean_arrival $sinks] [expr {$hub_mean + $branch_lead}]]
            puts $branches [format "%-28s %10.1f %10.1f %10.1f %8d" $unit.g_branch\[$index\]/$copy $hub_mean {*}$result]
            incr copy
        }
    }
}
close $branches
puts [read [open $output/clock_branches.txt]]

# ------------------------------------------------------------------------------
# Tile clock pins
# ------------------------------------------------------------------------------
# The tree builder takes the view's latest path, the tile's last register, so
# the top's registers land about 45 ps after the tile's mean at SS. Buffers
# before each tile's clock pin delay it until the pin's arrival plus the tile's
# mean latency (TILE_CLOCK_LATENCY, at SS) meets the top's mean register
# arrival, so the tile ports keep the budgets that they were built for.
set registers  [dict get [::clock_arrival::sinks clk] slow]
set mean       [::clock_arrival::mean $registers]
set target     [expr {$mean - $::env(TILE_CLOCK_LATENCY)}]
puts [format "tile clock pins: top registers at %.1f ps, tile pins aimed at %.1f ps" $mean $target]
foreach index {0 1 2 3 4 5} {
    set pin [get_pins u_tile$index/clk]
    lassign [delay_clock_pin [$block findInst u_tile$index] clk tile$index [list clock_arrival_at $pin] $target] \
        before after count
    puts [format "tile clock pins: u_tile%d/clk from %.1f to %.1f ps with %d buffers" $index $before $after $count]
}

# ------------------------------------------------------------------------------
# Hold at the tiles' result outputs
# ------------------------------------------------------------------------------
# With a tile's clock aimed at the top's mean, its result outputs switch 196
# to 238 ps after its clock pin at FF, about when the result stage's clock
# arrives, so the hold repair gave nearly every one of the 1,024 result bits a
# buffer: 595 of the flow's 1,432 hold buffers, 260 of them in the spine at
# tile 4's foot, where the global route overflowed most (run 18). Those
# outputs had 78 to 243 ps of setup to spare at SS, and the tiles' inputs at
# least 90 ps of hold at FF. Each tile's clock pin therefore gets further
# buffers, one at a time, while its result outputs miss the hold that the
# repair aims at by more than half a buffer, as long as they keep 130 ps of
# setup at SS (above the 120 ps that the setup repair keeps in hand, so that
# the delay gives it no work) and the tile's other pins keep 30 ps of hold at
# FF. The result stages' own clocks stay where the tree put them.
# In run 19 tiles 0 to 4 took one to two buffers each and tile 5, whose
# results have the least setup, none; the repair after the tree then added
# 877 hold cells (1,432 in run 18), 4 of them at tile 4's foot, and the
# global route's overflow there fell from 89 tracks to 9.
proc worst_slack {side scene pins direction} {
    set paths [find_timing_paths -path_delay $side -scenes $scene $direction $pins]
    if {![llength $paths]} { error "clock tree: no $side path [string trimleft $direction -] [get_full_name [lindex $pins 0]]" }
    get_property [lindex $paths 0] slack
}

set result_hold  [expr {$::env(HOLD_MARGIN) + 10.0}]
set result_setup 130.0
set input_hold   30.0
set leads [open $output/tile_result_hold.txt w]
puts $leads [format "%-8s %9s %9s %9s %9s %9s %9s %8s" tile hold_FF setup_SS in_hold hold_FF setup_SS in_hold buffers]
foreach index {0 1 2 3 4 5} {
    set inst    [$block findInst u_tile$index]
    set outputs [get_pins u_tile$index/rs_data*]
    set inputs  {}
    foreach pin [get_pins u_tile$index/*] {
        if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] ni {clk scan_en test_mode}} {
            lappend inputs $pin
        }
    }
    set measure {}
    foreach {side scene pins direction} [list min fast $outputs -from max slow $outputs -from min fast $inputs -to] {
        lappend measure [worst_slack $side $scene $pins $direction]
    }
    set before  $measure
    set count   0
    set step_ff 25.0
    set step_ss 40.0
    while {[lindex $measure 0] < $result_hold - $step_ff / 2} {
        if {[lindex $measure 1] - $step_ss < $result_setup || [lindex $measure 2] - $step_ff < $input_hold} break
        if {[incr count] > 4} { error "clock tree: u_tile$index results still miss hold after 4 buffers" }
        lassign [[$inst findITerm clk] getAvgXY] - x y
        set buffer [insert_buffer -buffer_cell $::delay_cell -load_pins [get_pins u_tile$index/clk] \
                        -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
                        -buffer_name clkdelay_result$index -net_name clknet_delay_result$index]
        set_dont_touch $buffer
        estimate_parasitics -placement
        set last    $measure
        set measure {}
        foreach {side scene pins direction} [list min fast $outputs -from max slow $outputs -from min fast $inputs -to] {
            lappend measure [worst_slack $side $scene $pins $direction]
        }
        set step_ff [expr {max(1.0, [lindex $measure 0] - [lindex $last 0])}]
        set step_ss [expr {max(1.0, [lindex $last 1] - [lindex $measure 1])}]
    }
    puts $leads [format "u_tile%d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %8d" $index {*}$before {*}$measure $count]
}
close $leads
puts [read [open $output/tile_result_hold.txt]]

# ------------------------------------------------------------------------------
# Timing repair at both corners
# ------------------------------------------------------------------------------
# Hold is repaired at the fast corner with a margin, since the tiles' views
# leave out the few picoseconds by which flat timing across the hierarchy
# reads worse. Setup is repaired with 120 ps in hand: the estimates after the
# tree read the worst slack 123 ps better than extraction (run 10), on the
# long hops whose wires the router lays round the tiles. The first pass may
# copy a late register and share its loads out by place.
estimate_parasitics -placement
repair_electrical 25
layout_repair_setup_copies 120
repair_timing -setup -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 120
repair_electrical 25
lower_result_buffers 8
detailed_placement
global_connect
check_placement -verbose

save_stage
