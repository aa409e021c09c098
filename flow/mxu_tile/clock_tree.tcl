# ==============================================================================
# clock_tree.tcl  -  root gate, clock tree and timing repair
# ==============================================================================

source [file dirname [info script]]/load.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return [$term getInst] }
    }
    return ""
}

proc output_net {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} { return [$term getNet] }
    }
    return "NULL"
}

# ------------------------------------------------------------------------------
# Root gate at the clock entry
# ------------------------------------------------------------------------------
# The ungated clock runs only from the pin to the root gate and the flops that
# stay on it (the gate's enable and the reset stage), so these stand beside
# the pin, and an idle tile toggles a few microns of wire.
set clock_net [[$block findBTerm clk] getNet]
set entry     [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set entry_x   [expr {[$entry xMin] - 4 * $dbu}]
set entry_y   [expr {([$entry yMin] + [$entry yMax]) / 2}]
set step      [expr {int(1.2 * $dbu)}]
set offset    0
set entry_cells {}
foreach term [$clock_net getITerms] {
    set inst [$term getInst]
    $inst setLocation [expr {$entry_x - [[$inst getMaster] getWidth]}] [expr {$entry_y + $offset}]
    $inst setPlacementStatus PLACED
    lappend entry_cells $inst
    puts "clock entry: [$inst getName] ([[$inst getMaster] getName])"
    set offset [expr {$offset > 0 ? -$offset : $step - $offset}]
}
detailed_placement

# The tree builder and the repairs would move the root gate back to the
# centre of its loads, so these cells are fixed where they stand.
foreach inst $entry_cells { $inst setPlacementStatus FIRM }

# ------------------------------------------------------------------------------
# Memory clock pins off the tree
# ------------------------------------------------------------------------------
# The tree builder would give the memories a tree of their own and clock them
# far from the flops. Their clock pins leave the tree here and hang on it
# again below, each memory behind the gate that clocked it.
set memories {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] ne "CLOCK"} continue
        dict lappend memories $inst [list $term [driver_of [$term getNet]]]
        $term disconnect
    }
}

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------
# The tree runs below the root gate through the unit gates and the bank gates.
# It is built for the clock-pin slew limit at the slow corner, where slews are
# largest.
set clock_slew 60
layout_clock_tree $clock_slew
report_cts -out_file $output/clock_tree.txt

# ------------------------------------------------------------------------------
# Memory clock pins on the register tree
# ------------------------------------------------------------------------------
# Each memory gets a copy of the nearest leaf buffer below its own gate, fed
# from that leaf's input net and placed beside the memory's clock pins, so
# that it is clocked with the flops of its gate. The copy stands a few microns
# into the rows, since at a row end beside a memory its current reaches the
# straps through the thin rails alone.
proc leaf_buffers {gate} {
    set found {}
    set nets [list [output_net $gate]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} continue
            set inst [$term getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set below [output_net $inst]
            lappend nets $below
            foreach sink [$below getITerms] {
                if {[[$sink getMTerm] getSigType] eq "CLOCK" && [string match SDFH* [[[$sink getInst] getMaster] getName]]} {
                    lappend found $inst
                    break
                }
            }
        }
    }
    return $found
}

set row_end_gap 3.0
set count 0
dict for {memory terms} $memories {
    set gate [lindex $terms 0 1]
    lassign [[lindex $terms 0 0] getAvgXY] - pin_x pin_y
    set nearest ""
    set distance inf
    foreach leaf [leaf_buffers $gate] {
        lassign [$leaf getLocation] x y
        set gap [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$gap < $distance} { lassign [list $gap $leaf] distance nearest }
    }
    if {$nearest eq ""} { error "clock tree: no leaf buffer below [$gate getName] for [$memory getName]" }

    incr count
    set buffer [odb::dbInst_create $block [$nearest getMaster] clkbuf_memory_$count]
    set net    [odb::dbNet_create $block clknet_memory_$count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    foreach pair $terms { [lindex $pair 0] connect $net }
    lassign [$nearest getLocation] leaf_x
    set toward [expr {$leaf_x >= $pin_x ? 1 : -1}]
    $buffer setLocation [expr {int($pin_x + $toward * $row_end_gap * $dbu)}] [expr {int($pin_y)}]
    $buffer setPlacementStatus PLACED
    set_dont_touch [get_cells clkbuf_memory_$count]
    puts [format "memory clock: %s on %s, a copy of %s (%s), %.1f um away" [$memory getName] [$buffer getName] \
              [$nearest getName] [[$nearest getMaster] getName] [expr {$distance / double($dbu)}]]
}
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
# Timing repair at both corners
# ------------------------------------------------------------------------------
# Hold buffers can land on nets into the memories' long pin rows, so the
# electrical repair runs again behind the timing repair.
estimate_parasitics -placement
layout_repair_design
repair_timing -setup -hold -hold_margin $::env(HOLD_MARGIN)
layout_repair_design
detailed_placement
check_placement -verbose

save_stage
