# ==============================================================================
# merge_gate_copies_test.tcl  -  the merge of clock-gate copies on two cases
# ==============================================================================
# tests/cases/gate_copies/good.v holds a gate and two copies of it, whose
# clock and enable come through buffers, an inverter pair and a copy of the
# gate's OR: both copies must go, with all six registers on the gate's clock.
# In bad_enable.v one copy's enable comes through a single inverter, and in
# bad_copy.v the copied OR takes another input: the merge must refuse both
# and change nothing.

source [file dirname [info script]]/../merge_gate_copies.tcl
set cases [file dirname [info script]]/../../tests/cases/gate_copies
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef

proc load_case {name} {
    if {[ord::get_db_block] ne "NULL"} { odb::dbBlock_destroy [ord::get_db_block] }
    read_verilog $::cases/$name.v
    link_design top
    ord::get_db_block
}

set block  [load_case good]
set merged [merge_gate_copies $block]
if {$merged != 2} { error "merge_gate_copies_test: good.v merged $merged copies, not 2" }
foreach inst [$block getInsts] {
    if {[string match clone_* [$inst getName]]} { error "merge_gate_copies_test: [$inst getName] is left" }
    set clock [$inst findITerm CLK]
    if {[string match r* [$inst getName]] && [[$clock getNet] getName] ne "g0"} {
        error "merge_gate_copies_test: [$inst getName] is not on the gate's clock"
    }
}
puts "merge_gate_copies_test: good.v, 2 copies merged"

foreach {name pin} {bad_enable clone_1_u_a_u_icg/ENA bad_copy clone_2_u_a_u_icg/ENA} {
    set block [load_case $name]
    if {![catch {merge_gate_copies $block} message]} { error "merge_gate_copies_test: $name.v was merged" }
    if {![string match "*$pin does not come from its gate's source*" $message]} {
        error "merge_gate_copies_test: $name.v failed for another reason: $message"
    }
    set left [llength [lsearch -all -glob [lmap inst [$block getInsts] { $inst getName }] clone_*]]
    if {$left != 2} { error "merge_gate_copies_test: $name.v lost copies while refused" }
    puts "merge_gate_copies_test: $name.v refused ($message)"
}
