# ==============================================================================
# load.tcl  -  libraries, design and constraints of a cluster stage
# ==============================================================================

source $::env(LAYOUT_HOOKS)
set platform $::env(PLATFORM_DIR)
set stage    $::env(STAGE)
set output   $::env(STAGE_OUT)
file mkdir $output

# ------------------------------------------------------------------------------
# Libraries and design
# ------------------------------------------------------------------------------
# Timing is at the slow corner: the tiles come in as their slow views.
foreach lib $::env(LIB_FILES) { read_liberty $lib }

if {[string match *.odb $::env(STAGE_IN)]} {
    read_db $::env(STAGE_IN)
} else {
    foreach lef $::env(LEF_FILES) { read_lef $lef }
    read_verilog $::env(STAGE_IN)
    link_design $::env(DESIGN)
}

read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)

# Signal wires at this level are long and run on M4 to M7, at about half the
# resistance of the platform's figure, which fits the short wires inside a
# block. With that figure the repairs space buffers too closely, and every
# buffer on a bus that crosses a tile on M7 pulls the bus into the spine.
set_wire_rc -signal -layers {M4 M5 M6 M7}

if {[llength [[ord::get_db_block] getTrackGrids]]} {
    set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
}

layout_stage_settings $stage

# ------------------------------------------------------------------------------
# Stage results
# ------------------------------------------------------------------------------
proc save_stage {} {
    set base $::output/$::env(DESIGN)
    write_db  $base.odb
    write_def $base.def
}
