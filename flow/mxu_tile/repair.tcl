# ==============================================================================
# repair.tcl  -  port buffers, electrical and setup repair on the placement
# ==============================================================================

source [file dirname [info script]]/load.tcl

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------
# An input that meets logic ahead of its edge register gets a buffer of its
# own at the pin, so that the cluster drives one known load. Later repairs
# would take such a buffer out again, so it is kept as it is.
set buffered {}
foreach term [$block getBTerms] {
    set net [$term getNet]
    if {[$term getIoType] ne "INPUT" || [$term getSigType] ne "SIGNAL" || $net eq "NULL"} continue
    if {[$term getName] eq "clk"} continue
    set logic 0
    foreach load [$net getITerms] {
        if {![regexp {^(SDFH|DFF|BUF)} [[[$load getInst] getMaster] getName]]} { set logic 1 }
    }
    if {!$logic} continue
    set buffer [insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R \
                    -buffer_name port_buffer -net_name port_net]
    set_dont_touch $buffer
    lappend buffered [$term getName]
}
puts "port buffers: [llength $buffered] ([join $buffered {, }])"

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
estimate_parasitics -placement

# The scan enable is held by case analysis in the functional constraints, and
# it must still get a buffer tree, which the hook asks for.
layout_repair_design
repair_timing -setup

save_stage
