# ==============================================================================
# scan_swap.tcl  -  plain flops to scan flops, scan enable wiring
# ==============================================================================

source [file dirname [info script]]/load.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]

# ------------------------------------------------------------------------------
# Flops
# ------------------------------------------------------------------------------
# The scan flop has more pins than the plain one, so each flop is made anew
# under its own name with its D, CLK and output nets. A DFFHQx4 drives Q, which
# the scan flop lacks: its Q net moves behind an inverter on the new QN.
# Synchronizer first stages stay plain.
proc replace_flop {inst twin} {
    set name [$inst getName]
    set nets {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL"} { dict set nets [[$term getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $::block $twin $name]
    foreach pin {D CLK} { [$flop findITerm $pin] connect [dict get $nets $pin] }
    [$flop findITerm SE] connect $::scan_enable
    if {![dict exists $nets Q]} {
        if {[dict exists $nets QN]} { [$flop findITerm QN] connect [dict get $nets QN] }
        return 0
    }
    set qn_net   [odb::dbNet_create $::block "${name}_qn"]
    set inverter [odb::dbInst_create $::block [$::db findMaster INVx2[regsub {^SDFHx\d} [$twin getName] {}]] "${name}_q_inv"]
    [$flop findITerm QN] connect $qn_net
    [$inverter findITerm A] connect $qn_net
    [$inverter findITerm Y] connect [dict get $nets Q]
    return 1
}

set swapped  0
set inverted 0
set kept     {}
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQN?x(\d)(_ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> drive flavor]} continue
    if {[string match *meta_q* [$inst getName]]} {
        lappend kept [$inst getName]
        continue
    }
    set twin [$db findMaster SDFHx[expr {min($drive, 4)}]$flavor]
    incr inverted [replace_flop $inst $twin]
    incr swapped
}
puts "scan swap: $swapped flops, $inverted of them behind an inverter, [llength $kept] kept plain"
foreach name $kept { puts "  kept plain: $name" }

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------
# Gates that synthesis added have their test enable tied low; scan shift needs
# every gate open, so they join the ones of the RTL on scan_en.
set retied 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net ne "NULL" && $net eq $scan_enable} continue
    if {$net ne "NULL"} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver [[[$term getInst] getMaster] getName] }
        }
        if {![string match TIELO* $driver]} {
            error "scan swap: clock gate [$inst getName] has its test enable on [$net getName]"
        }
        $test_enable disconnect
    }
    $test_enable connect $scan_enable
    incr retied
}
puts "scan swap: $retied clock gates moved onto scan_en"

save_stage
