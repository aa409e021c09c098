# ==============================================================================
# flat_load.tcl  -  cluster and tile netlists linked flat, with parasitics
# ==============================================================================

set corners $::env(FLAT_CORNERS)
set blocks  $::env(FLAT_BLOCKS)
set output  $::env(FLAT_OUT)
file mkdir $output

# ------------------------------------------------------------------------------
# Libraries and netlists
# ------------------------------------------------------------------------------
# The memories have one typical view, which is read into every corner.
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(FLAT_LIBS_$corner) { read_liberty -corner $corner $lib }
}
foreach lef $::env(LEF_FILES) { read_lef $lef }

# The top's netlist names the tile as a module, which the tile's own netlist
# defines, so linking takes every tile down to its cells.
foreach netlist $::env(FLAT_NETLISTS) { read_verilog $netlist }
link_design -hier $::env(FLAT_TOP)

foreach block $blocks {
    if {![llength [get_cells -quiet $block/*]]} { error "flat: no cells under $block" }
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# Each corner gets the top's file for the wires between the tiles and one
# tile file for each instance.
proc read_parasitics {} {
    foreach corner $::corners {
        read_spef -corner $corner $::env(FLAT_SPEF_$corner)
        foreach block $::blocks {
            read_spef -corner $corner -path $block $::env(FLAT_BLOCK_SPEF_$corner)
        }
    }
}
read_parasitics
