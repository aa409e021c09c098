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
# 11). Its own paths are taken out meanwhile, and the case analysis is set
# again once the slews are repaired after the rounds. The scan inputs stay
# timed: sign-off checks their setup in the functional mode too, since the
# scan flop's Liberty puts no condition on the scan enable there (+5.7 ps at
# the gather's corner valid register in run 12, where the rounds left them
# out).
set scan_enable [get_ports scan_en]
unset_case_analysis $scan_enable
set_false_path -from $scan_enable
#
# The rounds keep 6 ps of setup in hand: sign-off read the worst ends up to
# 5 ps below the flow's own extraction (run 12).
layout_routed_repair $rules $::env(HOLD_MARGIN) $route_args $::env(ECO_ROUNDS) 6

# ------------------------------------------------------------------------------
# Setup and hold windows
# ------------------------------------------------------------------------------
# Hold cells that a later round adds stay on ends whose earlier cells already
# met hold, so those ends keep 15 to 20 ps of hold and a few of setup: the
# weight port read +1.0 ps at SS and +14.8 ps at FF on one end at sign-off
# (run 12). Each buffer on the paths of an end under the bound whose setup
# and hold slack differ by more than 4 ps is given the flavor or size that
# leaves most to the lesser of the two, over every path through it, while
# the paths through its driver lose none. Other logic cells may change
# flavor, which is what moves one branch alone behind a shared input buffer.
# A cell grows only into free sites beside it, or moves to free sites within
# 3 um: moving neighbours in the front band sent a net round the congestion
# (332 against 95 um of wire, -102 ps) in a trial that let it (run 13), and
# without the move the weight port's buffers at the band's neck found no
# room and met hold by 0.7 ps at sign-off (run 16).
set window_masters {}
foreach size {HB1xp67 HB2xp67 HB3xp67 HB4xp67 BUFx2 BUFx3} {
    foreach flavor {R L SL} { lappend window_masters ${size}_ASAP7_75t_$flavor }
}

proc window_slack {pins} {
    set slacks {}
    foreach pin $pins {
        lappend slacks [get_property $pin slack_max] [get_property $pin slack_min]
    }
    tcl::mathfunc::min {*}$slacks
}

# Cells by row, and the rows, tiles and blockages that bound them
proc window_sites {} {
    set block [ord::get_db_block]
    set ::window_cells {}
    set ::window_fixed {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock]} {
            lappend ::window_fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
            dict lappend ::window_cells [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend ::window_fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set ::window_rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend ::window_rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth]]
        set ::window_row_height [[$row getSite] getHeight]
    }
}

# Left edge at which an instance of the given width stands on free sites,
# its own place or that place moved left by the growth, or none
proc window_fit {inst width} {
    set box  [$inst getBBox]
    set left [$box xMin]
    set low  [$box yMin]
    set high [$box yMax]
    set grow [expr {$width - ([$box xMax] - $left)}]
    if {$grow <= 0} { return $left }
    foreach start [list $left [expr {$left - $grow}]] {
        set end  [expr {$start + $width}]
        set free 0
        foreach span [dict get $::window_rows $low] {
            if {[lindex $span 0] <= $start && $end <= [lindex $span 1]} { set free 1 }
        }
        foreach span [dict get $::window_cells $low] {
            lassign $span from to name
            if {$name ne [$inst getName] && $from < $end && $to > $start} { set free 0; break }
        }
        foreach box $::window_fixed {
            lassign $box x0 y0 x1 y1
            if {$x0 < $end && $x1 > $start && $y0 < $high && $y1 > $low} { set free 0; break }
        }
        if {$free} { return $start }
    }
    return ""
}

# Masters that a cell may take: any of the buffers for a buffer, the other
# flavors of its own kind for logic, nothing for registers and clock gates
proc window_choices {ref masters} {
    if {$ref in $masters} { return $masters }
    if {[regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} $ref] || ![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $ref -> base]} {
        return {}
    }
    set choices {}
    foreach flavor {R L SL} {
        if {[[ord::get_db] findMaster $base$flavor] ne "NULL"} { lappend choices $base$flavor }
    }
    return $choices
}

proc balance_windows {masters bound reach} {
    set db [ord::get_db]
    set cells {}
    foreach side {max min} {
        foreach path [find_timing_paths -path_delay $side -group_path_count 2000 -endpoint_path_count 1 \
                          -slack_max $bound] {
            set end [get_property $path endpoint]
            if {abs([get_property $end slack_max] - [get_property $end slack_min]) <= 4} continue
            foreach check {max min} {
                foreach point [get_property [lindex [find_timing_paths -path_delay $check -to $end] 0] points] {
                    set pin [get_property $point pin]
                    if {[get_property $pin direction] ne "output"} continue
                    set cell [get_cells -of_objects $pin]
                    if {[llength [window_choices [get_property $cell ref_name] $masters]]} {
                        dict set cells [get_full_name $cell] 1
                    }
                }
            }
        }
    }
    set changed 0
    foreach name [dict keys $cells] {
        set cell   [get_cells $name]
        set inst   [[ord::get_db_block] findInst $name]
        set output [get_pins -of_objects $cell -filter "direction == output"]
        set input  [get_pins -of_objects $cell -filter "direction == input"]
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
        set start  [get_property $cell ref_name]
        set best   $start
        set best_own    [window_slack $output]
        set best_shared [window_slack [concat $output $driver]]
        if {$best_own >= $bound || [$inst isDoNotTouch]} continue
        set box    [$inst getBBox]
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        set places [dict create]
        foreach master [window_choices $start $masters] {
            if {$master eq $start} continue
            set width [[$db findMaster $master] getWidth]
            set left  [window_fit $inst $width]
            if {$left ne ""} {
                dict set places $master [list $left [$box yMin]]
            } else {
                set site [free_site $centre [$box yMin] $width $reach]
                if {$site eq ""} continue
                dict set places $master $site
            }
            replace_cell $cell $master
            set own    [window_slack $output]
            set shared [window_slack [concat $output $driver]]
            if {$own > $best_own + 1.0 && $shared >= $best_shared - 0.2} {
                set best        $master
                set best_own    $own
                set best_shared $shared
            }
        }
        replace_cell $cell $best
        if {$best eq $start} continue

        # The grown cell takes its free sites, beside it or within reach
        set old_low [[$inst getBBox] yMin]
        lassign [dict get $places $best] left low
        $inst setLocation $left $low
        set box [$inst getBBox]
        set kept {}
        foreach span [dict get $::window_cells $old_low] {
            if {[lindex $span 2] ne $name} { lappend kept $span }
        }
        dict set ::window_cells $old_low $kept
        dict lappend ::window_cells $low [list [$box xMin] [$box xMax] $name]
        incr changed
        puts [format "eco: window of %s, %s to %s, %.1f ps" $name $start $best $best_own]
    }
    return $changed
}

# ------------------------------------------------------------------------------
# Hold delay on ends with setup to spare
# ------------------------------------------------------------------------------
# Tile 4's results into the gather's stage-2 registers met hold by 3.8 ps at
# sign-off with over 300 ps of setup (run 13), and the repair's own hold pass
# there added thousands of cells for a few ends. Each end under the target
# whose setup stays above the floor gets one hold cell before its pin, on
# free sites within 5 um of it, of the size and flavor that meets the target
# with the most setup left; none where every choice takes over half the
# floor, since one placed 33 um away left its end 75 ps short in a trial
# (run 14). An end with over 150 ps of setup may take a site within 10 um,
# since the gather's stages in the spine left 18 ends without a free site
# within 5 um, one of them at +0.5 ps of hold at sign-off (run 16). Scan
# inputs count as well: sign-off times their hold in the functional mode,
# where tile 5's scan outputs reached the weight branch's first registers
# with 2.4 ps (run 15).
proc free_site {x y width reach} {
    set best {}
    set rows [lsort -integer [dict keys $::window_rows]]
    foreach low $rows {
        if {abs($low - $y) > 8 * $::window_row_height} continue
        foreach row [dict get $::window_rows $low] {
            lassign $row row_left row_right site
            set edges [list [list $row_left $row_left]]
            foreach span [lsort -integer -index 0 [expr {[dict exists $::window_cells $low] ? [dict get $::window_cells $low] : {}}]] {
                lappend edges [lrange $span 0 1]
            }
            lappend edges [list $row_right $row_right]
            for {set i 0} {$i < [llength $edges] - 1} {incr i} {
                set from [expr {$row_left + int(ceil(double([lindex $edges $i 1] - $row_left) / $site)) * $site}]
                set to   [lindex $edges [expr {$i + 1}] 0]
                if {$to - $from < $width} continue
                set left [expr {min(max($x - $width / 2, $from), $to - $width)}]
                set left [expr {$row_left + int(floor(double($left - $row_left) / $site)) * $site}]
                if {$left < $from} { set left [expr {$left + $site}] }
                if {$left + $width > $to} continue
                set blocked 0
                foreach box $::window_fixed {
                    lassign $box x0 y0 x1 y1
                    if {$x0 < $left + $width && $x1 > $left && $y0 < $low + $::window_row_height && $y1 > $low} {
                        set blocked 1
                        break
                    }
                }
                if {$blocked} continue
                set distance [expr {abs($left + $width / 2 - $x) + abs($low - $y)}]
                if {$distance > $reach} continue
                if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $left $low] }
            }
        }
    }
    return [lrange $best 1 2]
}

proc pad_hold {masters target setup_floor far_setup} {
    set db     [ord::get_db]
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set width  [tcl::mathfunc::max {*}[lmap master $masters { [$db findMaster $master] getWidth }]]
    set padded 0
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max $target] {
        set end [get_property $path endpoint]
        if {[get_property $end slack_max] < $setup_floor || ![regexp {/(D|SI)$} [get_full_name $end]]} continue
        set owner [$block findInst [get_full_name [get_cells -of_objects $end]]]
        set box   [$owner getBBox]
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        set site   [free_site $centre [$box yMin] $width [expr {5 * $dbu}]]
        if {$site eq "" && [get_property $end slack_max] > $far_setup} {
            set site [free_site $centre [$box yMin] $width [expr {10 * $dbu}]]
        }
        if {$site eq ""} {
            puts "eco: no free site for a hold cell at [get_full_name $end]"
            continue
        }
        lassign $site left low
        insert_buffer -buffer_cell [lindex $masters 0] -load_pins $end \
            -location [list [expr {double($left) / $dbu}] [expr {double($low) / $dbu}]] \
            -buffer_name hold_pad -net_name hold_pad
        set net  [get_nets -of_objects $end]
        set cell [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
        set inst [$block findInst [get_full_name $cell]]
        set best {}
        foreach master $masters {
            replace_cell $cell $master
            set setup [get_property $end slack_max]
            set hold  [get_property $end slack_min]
            if {$setup < $setup_floor / 2} continue
            set score [expr {$hold >= $target ? $setup : $hold - 1000}]
            if {$best eq "" || $score > [lindex $best 0]} { set best [list $score $master $setup $hold] }
        }
        if {$best eq ""} {
            remove_buffers [list [$inst getName]]
            puts "eco: no hold cell before [get_full_name $end] keeps half the setup floor"
            continue
        }
        replace_cell $cell [lindex $best 1]
        $inst setLocation $left $low
        $inst setPlacementStatus PLACED
        set box [$inst getBBox]
        dict lappend ::window_cells $low [list [$box xMin] [$box xMax] [$inst getName]]
        incr padded
        puts [format "eco: hold cell %s before %s, %.1f ps setup, %.1f ps hold" [lindex $best 1] \
                  [get_full_name $end] [lindex $best 2] [lindex $best 3]]
    }
    return $padded
}

# ------------------------------------------------------------------------------
# Windows and hold cells on sign-off's parasitics
# ------------------------------------------------------------------------------
# The router's own extraction puts about 4% less capacitance on the clock
# nets than the open tools' extraction that sign-off runs with the same
# rules, which left hold ends 7 ps better in the flow than at sign-off (run
# 13). The windows and hold cells are therefore judged on that extraction of
# the routed design after the rounds.
set ::env(EXTRACT_DEF)  $output/rounds.def
set ::env(EXTRACT_SPEF) $output/rounds.spef
write_def $::env(EXTRACT_DEF)
exec {*}$::env(EXTRACT) $::env(EXTRACT_SCRIPT) > $output/extract.log 2>@1
foreach corner {slow fast} { read_spef -corner $corner $::env(EXTRACT_SPEF) }

global_route -start_incremental
puts [format "eco: windows before, setup %.1f ps, hold %.1f ps" \
          [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
window_sites
foreach pass {1 2} {
    if {![balance_windows $window_masters 12 [expr {3 * [[ord::get_db_block] getDbUnitsPerMicron]}]]} break
}
set pad_masters {}
foreach flavor {SL L R} {
    foreach size {HB1xp67 HB2xp67 HB3xp67 HB4xp67} { lappend pad_masters ${size}_ASAP7_75t_$flavor }
}
puts "eco: [pad_hold $pad_masters 8 40 150] hold cells added"
puts [format "eco: windows after, setup %.1f ps, hold %.1f ps" \
          [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# ------------------------------------------------------------------------------
# Slews and clock leaves
# ------------------------------------------------------------------------------
# The test mode stays held through the rounds, and the timer gives a net
# under case analysis a slew of its own, not its wire's: 0.29 ns held against
# 0.37 ns free at tile 5's pin (run 12). Once the rounds are done, the nets
# are repaired for slew with the test mode free, slow clock leaves are sized
# up, and the new cells are placed and routed. The scan enable stays free
# until then too: sign-off read 0.51 ns at clock gates' scan-enable pins in
# a trial where the cells added after the rounds had moved its wires (run 21).
set test_mode [get_ports test_mode]
unset_case_analysis $test_mode
layout_repair_design 10

# Sign-off holds each port register's clock within 33.3 ps of the mean over
# its clock's port registers at SS. In run 22 the core reset synchronizer's
# two flip-flops, on a leaf beside tile 0's branches, read 37.6 ps before
# that mean. A register that a port reaches, or that reaches a port, through
# logic alone and whose clock reads more than 28 ps early gets SLVT buffers
# before its clock pin, one at a time, until it reads within 15 ps of the
# mean. An RVT buffer overshot: one took those two from 39 ps early to 17 ps
# late in a trial. Sign-off's extraction read seven port registers more
# than 33.3 ps early, the worst a result register at 35.3 ps, that this
# step, then from 32 ps on, had left (a trial of run 23).
proc slow_clock_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    set at [string first "(clk ^) r " $text]
    if {$at < 0 || [scan [string range $text $at+10 end] %f:%f early late] != 2} {
        error "eco: no arrival of clk at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set clock_pins {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    dict set clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
}
set port_inputs {}
foreach port [all_inputs] {
    if {[get_name $port] in {clk apb_clk scan_en test_mode} || [string match scan_in* [get_name $port]]} continue
    lappend port_inputs $port
}
set port_registers {}
foreach pin [layout_port_register_pins $port_inputs [all_outputs]] {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $clock_pins $name]} { dict set port_registers $name [dict get $clock_pins $name] }
}
set arrivals [dict map {name pin} $port_registers { slow_clock_arrival $pin }]
set mean     [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
puts [format "eco: %d port registers of clk, mean clock arrival %.1f ps at SS" [dict size $arrivals] $mean]
set early {}
dict for {name arrival} $arrivals {
    if {$arrival < $mean - 28.0} {
        set pin [dict get $port_registers $name]
        dict lappend early [get_full_name [get_nets -of_objects $pin]] $pin
    }
}
dict for {net pins} $early {
    set before [slow_clock_arrival [lindex $pins 0]]
    set count  0
    set box [[$block findInst [get_full_name [get_cells -of_objects [lindex $pins 0]]]] getBBox]
    set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    while {[slow_clock_arrival [lindex $pins 0]] < $mean - 15.0} {
        if {[incr count] > 4} { error "eco: port registers on $net stay early after 4 buffers" }
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins $pins -location $location \
            -buffer_name clkdelay_port -net_name clknet_delay_port
    }
    puts [format "eco: %d port registers on %s from %.1f to %.1f ps" [llength $pins] $net $before \
              [slow_clock_arrival [lindex $pins 0]]]
}

# Sign-off holds the registers' clock pins to 60 ps of slew at TT, which the
# flow does not time. At SS the same pins read 1.13 times their TT slew
# (68.4 against 60.4 ps at the worst, a leaf of 100 um, run 12), so a leaf
# buffer whose registers read over 66 ps at SS is given larger sizes, one at
# a time, until they read 66 ps or less or the largest size is reached. A
# leaf of the register file's settings that spans 165 um along the channel
# read 61.7 ps at TT after one size and 61.8 ps at the largest, since its
# wire sets the slew at the far end (run 22).
set leaf_sizes {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL
                BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
proc leaf_slew {leaf} {
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $leaf/Y]] -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    return $worst
}
set slow_leaves {}
foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max_rise] <= 66.0 && [get_property $pin slew_max_fall] <= 66.0} continue
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    dict set slow_leaves [get_full_name [get_cells -of_objects $driver]] 1
}
foreach leaf [dict keys $slow_leaves] {
    set before [leaf_slew $leaf]
    while {[leaf_slew $leaf] > 66.0} {
        set size [lsearch $leaf_sizes [get_property [get_cells $leaf] ref_name]]
        if {$size < 0} { error "eco: clock leaf $leaf is not one of the leaf sizes" }
        if {$size == [llength $leaf_sizes] - 1} break
        replace_cell [get_cells $leaf] [lindex $leaf_sizes [expr {$size + 1}]]
    }
    puts [format "eco: clock leaf %s to %s, %.1f to %.1f ps at SS" $leaf \
              [get_property [get_cells $leaf] ref_name] $before [leaf_slew $leaf]]
}
# A tile's output stage drives its wire alone, and sign-off holds it to 320
# ps of slew at SS. Tile 5's result pins stand in the stretch of the spine
# that has no rows, so their first cells start below it, and in a trial of
# run 21 four of those wires came out 8 to 18 um longer than in run 19 and
# read up to 327.5 ps. The cells on a tile output whose slew reads over
# 310 ps move to the free site nearest the pin, on the row nearest it.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tile_loads 0
foreach pin [get_pins -quiet u_tile*/rs_*] {
    if {[get_property $pin direction] ne "output"} continue
    if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) <= 310.0} continue
    set term   [$block findITerm [get_full_name $pin]]
    lassign [$term getAvgXY] - pin_x pin_y
    set nearest ""
    foreach low [dict keys $::window_rows] {
        if {$nearest eq "" || abs($low - $pin_y) < abs($nearest - $pin_y)} { set nearest $low }
    }
    foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
        set inst [$block findInst [get_full_name [get_cells -of_objects $load]]]
        if {$inst eq "NULL" || [$inst isFixed]} continue
        set box  [$inst getBBox]
        set site [free_site $pin_x $nearest [expr {[$box xMax] - [$box xMin]}] [expr {abs($nearest - $pin_y) + 10 * $dbu}]]
        if {$site eq ""} {
            puts "eco: no free site near [get_full_name $pin] for [$inst getName]"
            continue
        }
        lassign $site left low
        if {abs($low - $pin_y) + abs($left - $pin_x) >= abs([$box yMin] - $pin_y) + abs([$box xMin] - $pin_x)} continue
        $inst setLocation $left $low
        dict lappend ::window_cells $low [list $left [expr {$left + [$box xMax] - [$box xMin]}] [$inst getName]]
        puts [format "eco: %s moved towards %s (%.1f ps)" [$inst getName] [get_full_name $pin] \
                  [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]]
        incr tile_loads
    }
}
puts "eco: $tile_loads cells moved towards tile outputs"

# A tile's input pin has the slew limit of the tile's own view, 301.4 ps at
# SS, 300.9 ps at TT and 300.2 ps at FF, below the cells' 320 ps. In a trial
# of run 23 tile 0's scan enable, at the end of 174 um of wire from a BUFx24
# buffer that the repairs had left 100 um away, read 313.0 ps at FF and
# 304.3 ps at TT at sign-off, where the flow read 310.6 ps and its slew
# report listed no miss. The loads of a net into a tile input whose slew
# reads over 270 ps get a buffer halfway between the net's driver and that
# pin.
set tile_inputs 0
foreach pin [get_pins -quiet u_tile*/*] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= 270.0} continue
    set net    [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} { error "eco: no single driver of [get_full_name $net] found" }
    lassign [[$block findITerm [get_full_name $pin]] getAvgXY] - pin_x pin_y
    lassign [[$block findITerm [get_full_name $driver]] getAvgXY] - from_x from_y
    set location [list [expr {($pin_x + $from_x) / 2.0 / $dbu}] [expr {($pin_y + $from_y) / 2.0 / $dbu}]]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_R -load_pins $loads -location $location \
        -buffer_name tile_input -net_name tile_input_net
    puts [format "eco: buffer at (%.1f, %.1f) um for %d loads of %s, %.1f ps at %s" {*}$location \
              [llength $loads] [get_full_name $net] $slew [get_full_name $pin]]
    incr tile_inputs
}
puts "eco: $tile_inputs tile inputs buffered"

detailed_placement
global_route -end_incremental
detailed_route {*}$route_args
set_case_analysis 0 $test_mode
set_case_analysis 0 $scan_enable
global_connect
layout_extract $rules
puts [format "eco: after, setup %.1f ps, hold %.1f ps" \
          [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# ------------------------------------------------------------------------------
# Last hold cells on sign-off's parasitics
# ------------------------------------------------------------------------------
# The slew repair and the moves towards tile outputs come after the hold
# cells. In run 22 a buffer moved towards tile 5's result output (535 ps of
# slew) left its stage register 0.2 ps short of hold at sign-off, and a hold
# cell placed for 8.1 ps beside it read -1.8 ps. The routed design is
# therefore extracted once more as sign-off extracts it, and each end still
# under 10 ps of hold gets a hold cell as above, before the last route. With
# 5 ps, the cells of that pass and their route left the same register 1.7 ps
# short at sign-off in a later trial, where this extraction had read it above
# 5 ps.
set ::env(EXTRACT_DEF)  $output/last.def
set ::env(EXTRACT_SPEF) $output/last.spef
write_def $::env(EXTRACT_DEF)
exec {*}$::env(EXTRACT) $::env(EXTRACT_SCRIPT) > $output/extract_last.log 2>@1
foreach corner {slow fast} { read_spef -corner $corner $::env(EXTRACT_SPEF) }
puts [format "eco: routed, setup %.1f ps, hold %.1f ps" \
          [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
global_route -start_incremental
window_sites
puts "eco: [pad_hold $pad_masters 10 40 150] hold cells added after the route"
detailed_placement
global_route -end_incremental
detailed_route {*}$route_args
global_connect
layout_extract $rules
puts [format "eco: last, setup %.1f ps, hold %.1f ps" \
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
