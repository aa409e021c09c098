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
# Stages time the slow and the fast corner together, with the tiles' own view
# of each corner.
if {[info exists ::env(LIB_FILES_FAST)] && $::env(LIB_FILES_FAST) ne ""} {
    define_corners slow fast
    foreach lib $::env(LIB_FILES)      { read_liberty -corner slow $lib }
    foreach lib $::env(LIB_FILES_FAST) { read_liberty -corner fast $lib }
} else {
    foreach lib $::env(LIB_FILES) { read_liberty $lib }
}

if {[string match *.odb $::env(STAGE_IN)]} {
    read_db $::env(STAGE_IN)
} else {
    foreach lef $::env(LEF_FILES) { read_lef $lef }
    read_verilog $::env(STAGE_IN)
    link_design $::env(DESIGN)
}

source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)

# Signal wires at this level are long and run on M4 to M7, at about half the
# resistance of the platform's figure, which fits the short wires inside a
# block. With that figure the repairs space buffers too closely, and every
# buffer on a bus that crosses a tile on M7 pulls the bus into the spine.
set_wire_rc -signal -layers {M4 M5 M6 M7}

# The platform prices clock wires at 51 ohm/um, while the tree runs on M5 at
# about 19.
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# Once the tree stands, which the database records, the port budgets count
# from the registers' mean clock arrival. The constraints take it from the
# register whose arrival is nearest the mean, on estimated wires until the
# design is routed and on extracted wires after, as sign-off finds it. Taken
# on estimated wires, another register became the reference of the routed
# cluster, and the flow read hold at the weight port met (+7.9 ps at SS)
# where sign-off found it missed by 27.5 ps (run 11).
set ::clock_tree_built [expr {[odb::dbBoolProperty_find [ord::get_db_block] clock_tree_built] ne "NULL"}]
set clock_net [[ord::get_db_block] findNet clk]
set ::routed [expr {$clock_net ne "NULL" && [$clock_net getWire] ne "NULL"}]
if {$::routed} {
    layout_extract $platform/rcx_patterns.rules
} elseif {$::clock_tree_built} {
    estimate_parasitics -placement
}
read_sdc $::env(SDC_FUNC)
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }

if {[llength [[ord::get_db_block] getTrackGrids]]} {
    set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
}

layout_stage_settings $stage

# ------------------------------------------------------------------------------
# Electrical repair
# ------------------------------------------------------------------------------
# The timer gives a net under case analysis a slew of its own, not that of
# its wire: the test mode's net to tile 5 read 0.29 ns held and 0.43 ns free,
# as sign-off reads it (run 12). The test pins are therefore let free while
# slew, load and fanout are repaired, and held again after. The margin is in
# percent of each slew limit.
proc repair_electrical {slew_margin} {
    set test_pins [get_ports {scan_en test_mode}]
    unset_case_analysis $test_pins
    layout_repair_design $slew_margin
    set_case_analysis 0 $test_pins
}

# ------------------------------------------------------------------------------
# Tile 5's result buffers below its stretch
# ------------------------------------------------------------------------------
# The spine beside tile 5 has no rows from the tile's lower edge to the top of
# its result pins, and the placer stood the buffers that it gave those pins
# at the stretch's top: 157 in run 16, whose wires then ran up past the pins
# and down again, and the global route after the tree overflowed by 231
# tracks just above the stretch. Their loads are the gather's registers
# below it, so each buffer on the way from a result pin, up to three deep,
# starts just below the stretch before it is legalized.
#
# Legalized so, the buffers and the repair's cells on the same wires filled
# the channel's top 3 um beside the spine (about 400 cells at x 150 to
# 174 um), and the global route after the tree overflowed by 62 tracks in
# just those rows, while the rows 4 to 9 um below held a few cells each
# (trial R, run 19). Once the tree stands, they are spread over the given
# number of rows, 1 um apart below the stretch, in turn, those already in
# its top 3 um included. The placement and the tree before it stay as they
# were: spread from the global placement on, the buffers changed the tree,
# and the weight port's setup after the ECO fell to -14.7 ps, behind the
# larger hold cells that the new tree needed (run 19). Spread after the
# tree, over eight rows, they left 8 tracks of overflow there (run 19).
proc lower_result_buffers {{rows 1}} {
    set block [ord::get_db_block]
    set tile5 [$block findInst u_tile5]
    set box5  [$tile5 getBBox]
    set spine_x0 [$box5 xMax]
    set spine_x1 [[[$block findInst u_tile3] getBBox] xMin]
    set stretch0 [$box5 yMin]
    set stretch1 $stretch0
    foreach term [$tile5 getITerms] {
        if {[string match rs_data* [[$term getMTerm] getName]]} {
            set stretch1 [expr {max($stretch1, [[$term getBBox] yMax])}]
        }
    }
    set dbu   [$block getDbUnitsPerMicron]
    set reach [expr {$stretch1 + 10 * $dbu}]
    set below {}
    for {set step 1} {$step <= $rows} {incr step} { lappend below [expr {$stretch0 - $step * $dbu}] }
    set floor [expr {$rows > 1 ? $stretch0 - 3 * $dbu : $stretch0}]
    set nets {}
    foreach term [$tile5 getITerms] {
        if {[string match rs_* [[$term getMTerm] getName]] && [$term getNet] ne "NULL"} { lappend nets [$term getNet] }
    }
    set moved 0
    for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach term [$net getITerms] {
                set inst [$term getInst]
                if {$inst eq $tile5 || ![$term isInputSignal] || [$inst isFixed]} continue
                lassign [$inst getLocation] x y
                if {$x < $spine_x0 || $x >= $spine_x1 || $y < $floor || $y > $reach} continue
                $inst setLocation $x [lindex $below [expr {$moved % $rows}]]
                incr moved
                if {[[$inst getMaster] isSequential]} continue
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                }
            }
        }
        set nets $next
    }
    puts "stretch: $moved cells on tile 5's result wires start below the stretch"
}

# ------------------------------------------------------------------------------
# Stage results
# ------------------------------------------------------------------------------
proc save_stage {} {
    set base $::output/$::env(DESIGN)
    write_db  $base.odb
    write_def $base.def
}
