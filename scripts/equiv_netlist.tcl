# ==============================================================================
# equiv_netlist.tcl  -  stage netlist for the equivalence check
# ==============================================================================

read_db $::env(EQUIV_DB)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Copies of clock gates
# ------------------------------------------------------------------------------
# The check pairs clock gates by name and cannot pair the copies that the tree
# builder makes, so each copy is merged back into its gate, once its inputs
# are shown to be the gate's (merge_gate_copies.tcl).
source [file dirname [info script]]/merge_gate_copies.tcl
puts "equiv_netlist: [merge_gate_copies $block] copies of clock gates merged into their gates"

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
# Taps, end caps, fill and decaps have no signal pins and no Liberty view.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] eq "SIGNAL"} { set signal 1 }
        }
        if {!$signal} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $::env(EQUIV_NETLIST)

# ------------------------------------------------------------------------------
# Copy without the scan outputs
# ------------------------------------------------------------------------------
# The chains exist only in the layout, so their outputs leave the comparison.
# Their nets stay in the copy as plain wires.
set removed 0
foreach term [$block getBTerms] {
    if {[string match "$::env(EQUIV_REMOVE_PORT)\\\[*" [$term getName]]} {
        odb::dbBTerm_destroy $term
        incr removed
    }
}
if {!$removed} { error "equiv_netlist: no port $::env(EQUIV_REMOVE_PORT)" }
puts "equiv_netlist: $removed bits of $::env(EQUIV_REMOVE_PORT) removed"
write_verilog -remove_cells $physical $::env(EQUIV_COMPARED)
