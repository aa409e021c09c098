# ==============================================================================
# scan_stitch.tcl  -  eight scan chains stitched by placement
# ==============================================================================

source [file dirname [info script]]/load.tcl

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# ------------------------------------------------------------------------------
# Order
# ------------------------------------------------------------------------------
# The flops are cut into equal horizontal bands, one a chain. Each chain runs
# west along the upper half of its band and back east along the lower half, so
# it starts and ends near the ports on the east edge.
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm SI] getNet] ne "NULL"} { error "scan stitch: [$inst getName] is stitched already" }
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
}
set flops [lsort -integer -index 1 [lsort -integer -index 0 $flops]]
set count [llength $flops]
puts "scan stitch: $count flops in $chains chains"

proc chain_order {band} {
    set half  [expr {[llength $band] / 2}]
    set upper [lsort -integer -decreasing -index 0 [lrange $band $half end]]
    set lower [lsort -integer -index 0 [lrange $band 0 [expr {$half - 1}]]]
    lmap flop [concat $upper $lower] { lindex $flop 2 }
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------
# SDFH has only QN, so every link inverts; the shift test counts the
# inversions along each chain from the report below.
proc port_net {name} {
    set term [$::block findBTerm $name]
    set net  [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $term connect $net
    }
    return $net
}

# Drops the tie cells and buffers that drove a scan output in the RTL once
# nothing reads them any more.
proc drop_unread {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver ""
        set readers 0
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] } else { incr readers }
        }
        if {$readers || $driver eq ""} return
        set master [[$driver getMaster] getName]
        if {![string match TIE* $master] && ![string match BUF* $master]} return
        set next "NULL"
        foreach term [$driver getITerms] {
            if {[$term isInputSignal]} { set next [$term getNet] }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
}

set report [open $output/chains.txt w]
puts $report [format "%-6s %6s  %-40s %s" chain flops first last]
for {set chain 0} {$chain < $chains} {incr chain} {
    set low   [expr {$chain * $count / $chains}]
    set high  [expr {($chain + 1) * $count / $chains - 1}]
    set order [chain_order [lrange $flops $low $high]]

    set net [port_net "scan_in\[$chain\]"]
    foreach flop $order {
        [$flop findITerm SI] connect $net
        set qn [$flop findITerm QN]
        if {[$qn getNet] eq "NULL"} {
            $qn connect [odb::dbNet_create $block "[$flop getName]_qn"]
        }
        set net [$qn getNet]
    }

    # The chain's last flop drives its scan output through a buffer of its own.
    set out_term [$block findBTerm "scan_out\[$chain\]"]
    set old_net  [$out_term getNet]
    $out_term disconnect
    drop_unread $old_net
    set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
    set buffer   [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation {*}[[lindex $order end] getLocation]
    $buffer setPlacementStatus PLACED
    $out_term connect $port_net

    puts $report [format "%-6d %6d  %-40s %s" $chain [llength $order] \
                      [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $report

save_stage
