# ==============================================================================
# scan_swap.tcl  -  the top's flops to scan flops on scan_en
# ==============================================================================

source [file dirname [info script]]/load.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} { error "scan swap: scan_en drives nothing" }

# ------------------------------------------------------------------------------
# Flops
# ------------------------------------------------------------------------------
# A scan flop has two pins more than the plain one, so it is made anew under
# the same name on the same nets and in the same placement region. Its scan
# input stays open until the chains are stitched after global placement. Synchronizer first stages stay plain,
# and so do the reset synchronizers, whose asynchronous reset no scan flop has.
proc make_scan_flop {inst twin} {
    set name  [$inst getName]
    set nets  {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL"} { dict set nets [[$term getMTerm] getName] $net }
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $::block $twin $name]
    if {$group ne "NULL"} { $group addInst $flop }
    foreach pin {D CLK QN} {
        if {[dict exists $nets $pin]} { [$flop findITerm $pin] connect [dict get $nets $pin] }
    }
    [$flop findITerm SE] connect $::scan_enable
}

set swapped 0
set plain   {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match *meta_q* [$inst getName]] || [string match DFFASRHQN* $master]} {
        lappend plain [$inst getName]
        continue
    }
    if {![string match DFF* $master]} continue
    if {![regexp {^DFFHQNx(\d)(_ASAP7_75t_\w+)$} $master -> drive flavor]} {
        error "scan swap: [$inst getName] is a $master, which has no scan twin"
    }
    make_scan_flop $inst [$db findMaster SDFHx$drive$flavor]
    incr swapped
}
puts "scan swap: $swapped flops, [llength $plain] left plain"
foreach name [lsort $plain] { puts "  plain: $name" }

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------
# Every gate's test enable must be scan_en, so that shift opens it; a gate
# that synthesis added comes with its test enable tied low.
set moved 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net eq $scan_enable} continue
    if {$net ne "NULL"} {
        foreach term [$net getITerms] {
            if {[$term isOutputSignal] && ![string match TIELO* [[[$term getInst] getMaster] getName]]} {
                error "scan swap: clock gate [$inst getName] has its test enable on [$net getName]"
            }
        }
        $test_enable disconnect
    }
    $test_enable connect $scan_enable
    incr moved
}
puts "scan swap: $moved clock gates moved onto scan_en"

save_stage
