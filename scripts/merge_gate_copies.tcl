# ==============================================================================
# merge_gate_copies.tcl  -  copies of clock gates merged back into their gate
# ==============================================================================
# The tree builder may copy an integrated clock gate, so that each copy stands
# among the registers that it drives. A copy is named after its gate, with
# dots and brackets as underscores, behind clone_N_. The equivalence check
# compares registers and clock gates by name, and cannot pair the copies, so
# the netlist that it compares has them merged back: the loads of each copy's
# gated clock move to its gate's, and the copy goes. This is sound only where
# each copy's inputs come from its gate's own sources, which is checked here:
# each input is traced back through buffers and inverters, counting the
# inverters, to the first net that another kind of cell or a port drives, and
# the copy's and the gate's must end on the same net with the same count,
# even or odd. Where repair has copied the logic before an enable, the two
# nets may differ: their drivers must then be logic cells of the same kind
# (the same name but for size and threshold voltage, never a register) whose
# inputs, pin by pin, meet the same test, down to three cells deep. A copy
# without its gate, a copy or gate that is no clock gate (ICGx), an input
# from another source, or a gated clock that leaves the block is an error,
# and nothing is merged.

# The net and the inverter count, modulo 2, at which an input's buffer chain
# begins. A chain that begins at a copy of another gate counts as beginning at
# that gate, so that copies behind copies are merged too.
proc input_source {term gates} {
    set net [$term getNet]
    set odd 0
    while {$net ne "NULL"} {
        set driver ""
        foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver $other } }
        if {$driver eq ""} break
        set cell [[[$driver getInst] getMaster] getName]
        if {[regexp {^(BUF|HB)} $cell]} {
        } elseif {[regexp {^INV} $cell]} {
            set odd [expr {!$odd}]
        } else {
            set name [[$driver getInst] getName]
            if {[regexp {^clone_\d+_(.+)$} $name -> flat] && [dict exists $gates $flat]} {
                set net [[[dict get $gates $flat] findITerm [[$driver getMTerm] getName]] getNet]
            }
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    list $net $odd
}

# The kind of a cell: its name without drive strength and threshold voltage
proc cell_kind {master} {
    if {[regexp {^(.+?)x[0-9p]+f?_ASAP7_75t_[A-Z]+$} $master -> kind]} { return $kind }
    return $master
}

# Whether two inputs come from the same source, or from copies of the same
# logic cells, up to depth cells back
proc same_source {one two gates depth} {
    lassign [input_source $one $gates] net_one odd_one
    lassign [input_source $two $gates] net_two odd_two
    if {$odd_one != $odd_two || $net_one eq "NULL" || $net_two eq "NULL"} { return 0 }
    if {$net_one eq $net_two} { return 1 }
    if {$depth <= 0} { return 0 }
    set drivers {}
    foreach net [list $net_one $net_two] {
        set driver ""
        foreach term [$net getITerms] { if {[$term isOutputSignal]} { set driver $term } }
        if {$driver eq ""} { return 0 }
        lappend drivers $driver
    }
    lassign $drivers driver_one driver_two
    set cell_one [[$driver_one getInst] getMaster]
    set cell_two [[$driver_two getInst] getMaster]
    if {[cell_kind [$cell_one getName]] ne [cell_kind [$cell_two getName]]} { return 0 }
    if {[$cell_one isSequential] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$cell_one getName]]} { return 0 }
    if {[[$driver_one getMTerm] getName] ne [[$driver_two getMTerm] getName]} { return 0 }
    foreach term [[$driver_one getInst] getITerms] {
        if {![$term isInputSignal]} continue
        set other [[$driver_two getInst] findITerm [[$term getMTerm] getName]]
        if {$other eq "NULL" || ![same_source $term $other $gates [expr {$depth - 1}]]} { return 0 }
    }
    return 1
}

proc flat_name {name} {
    regsub -all {[.\[\]]} [string map {\\ {}} $name] _
}

proc merge_gate_copies {block} {
    set gates {}
    foreach inst [$block getInsts] {
        if {![string match clone_* [$inst getName]]} { dict set gates [flat_name [$inst getName]] $inst }
    }

    # Check every copy before anything is changed.
    set merges {}
    foreach inst [$block getInsts] {
        if {![regexp {^clone_\d+_(.+)$} [$inst getName] -> flat]} continue
        if {![dict exists $gates $flat]} { error "merge_gate_copies: [$inst getName] has no gate named $flat" }
        set gate [dict get $gates $flat]
        # Repair may have given a copy another size or threshold voltage.
        foreach cell [list [[$inst getMaster] getName] [[$gate getMaster] getName]] {
            if {![string match ICGx* $cell]} { error "merge_gate_copies: [$inst getName] or its gate is a $cell, not a clock gate" }
        }
        set output {}
        foreach term [$inst getITerms] {
            set pin  [[$term getMTerm] getName]
            set sig  [[$term getMTerm] getSigType]
            if {$sig ni {SIGNAL CLOCK}} continue
            set own  [$term getNet]
            set twin [[$gate findITerm $pin] getNet]
            if {[$term isOutputSignal]} {
                if {$own eq "NULL" || $twin eq "NULL"} { error "merge_gate_copies: [$inst getName]/$pin or its gate's is unconnected" }
                if {[llength [$own getBTerms]]} { error "merge_gate_copies: [$inst getName]/$pin drives a port" }
                lappend output $own $twin
            } elseif {$own eq "NULL" || ![same_source $term [$gate findITerm $pin] $gates 3]} {
                error "merge_gate_copies: [$inst getName]/$pin does not come from its gate's source"
            }
        }
        if {[llength $output] != 2} { error "merge_gate_copies: [$inst getName] has no single gated clock" }
        lappend merges [list $inst {*}$output]
    }

    # Merge.
    foreach merge $merges {
        lassign $merge inst own twin
        foreach term [$own getITerms] {
            if {[$term getInst] eq $inst} continue
            $term disconnect
            $term connect $twin
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $own
    }
    return [llength $merges]
}
