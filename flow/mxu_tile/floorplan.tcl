# ==============================================================================
# floorplan.tcl  -  tile outline, macros, rows and pins
# ==============================================================================

source [file dirname [info script]]/load.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

proc um {value} { expr {double($value) / $::dbu} }
proc snap {value step} { expr {ceil($value / $step - 1e-9) * $step} }

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# Flops are counted at the size of their scan twin, which replaces them right
# after this stage. Taps and end caps add about 1% to the cell area.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^DFFHQN?x(\d)(_ASAP7_75t_\w+)$} [$master getName] -> drive flavor]} {
        set twin [$db findMaster SDFHx[expr {min($drive, 4)}]$flavor]
        set area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
    }
    set cell_area [expr {$cell_area + $area}]
}

set utilization  $::env(CORE_UTILIZATION)
set aspect       $::env(CORE_ASPECT)
set site_width   0.054
set margin       0.54
set tap_share    0.01
set core_area    [expr {($cell_area * (1 + $tap_share) + $macro_area) / $utilization}]

# Height steps of 2.16 um keep the outline on the row and M4 track grids.
set height [snap [expr {sqrt($core_area / $aspect) + 2 * $margin}] 2.16]
set width  [expr {$height * $aspect}]
puts [format "outline: cells %.1f um2, macros %.1f um2, die %.2f x %.2f um" \
          $cell_area $macro_area $width $height]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $width $height] \
    -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $platform/openRoad/make_tracks.tcl

set core_left   $margin
set core_bottom $margin
set core_top    [expr {$height - $margin}]
set core_right  [expr {$width - $margin}]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# Every macro pin sits on its west side on M4. Macro origins go on the site
# grid in x and on the M4 pitch in y, so that the pins meet the tracks.
proc macros_of {name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $name} { lappend found [list [$inst getName] $inst] }
    }
    if {![llength $found]} { error "floorplan: the netlist has no $name" }
    lmap pair [lsort -index 0 $found] { lindex $pair 1 }
}

proc put_macro {inst x y orientation} {
    set x [snap $x $::site_width]
    set y [snap $y 0.048]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set master [$inst getMaster]
    return [list $x $y [expr {$x + [um [$master getWidth]]}] [expr {$y + [um [$master getHeight]]}]]
}

lassign [macros_of fakeram_256x128] buffer0 buffer1
set outlier_list  [lindex [macros_of fakeram7_256x32] 0]
set banks         [macros_of fakeregfile_128x64]
set buffer_height [um [[$buffer0 getMaster] getHeight]]
set list_height   [um [[$outlier_list getMaster] getHeight]]

# Macro zone at the west end: buffer 0 faces east and buffer 1 west across a
# shared pin channel, and the outlier list stands behind buffer 1 facing the
# array. The channel carries wires only, since its rows inside the halos are
# shorter than the 6 um that the row cut keeps.
set channel       7.56
set buffer_bottom [expr {($core_bottom + $core_top - $buffer_height) / 2}]
lassign [put_macro $buffer0 $core_left $buffer_bottom MY] - - buffer0_right
lassign [put_macro $buffer1 [expr {$buffer0_right + $channel}] $buffer_bottom R0] - - buffer1_right

# The list keeps a clear gap to buffer 1, because the two M4 blockages would
# otherwise stand closer than the M4 spacing once the list is snapped to a site.
set list_gap    0.1
set list_bottom [expr {($core_bottom + $core_top - $list_height) / 2}]
lassign [put_macro $outlier_list [expr {$buffer1_right + $list_gap}] $list_bottom MY] - - zone_right
puts [format "macro zone: %.2f um" [expr {$zone_right - $core_left}]]

# Accumulator banks on the south edge, each centred under its pair of column
# stripes, with its pins facing east like the drain.
#
# The register file leaves a 0.1 um strip free of M4 blockage along its pin
# edge, where its M4 supply rails end. At some offsets from the track grid the
# router runs wires into that strip and leaves spacing faults on every pin, so
# each bank origin goes on a 0.432 um step (sites of 0.054 um against the
# 0.144 um repeat of the M3 and M5 tracks) at an offset whose pins routed clean.
set halo         2.0
set bank_step    0.432
set bank_offset  0.216
set array_left   [expr {$zone_right + $halo}]
set pair_width   [expr {($core_right - $array_left) / [llength $banks]}]
set bank_width   [um [[[lindex $banks 0] getMaster] getWidth]]
set index 0
foreach bank $banks {
    set centre [expr {$array_left + ($index + 0.5) * $pair_width}]
    set left   [expr {[snap [expr {$centre - $bank_width / 2 - $bank_offset}] $bank_step] + $bank_offset}]
    put_macro $bank $left $core_bottom MY
    incr index
}

# ------------------------------------------------------------------------------
# Rows
# ------------------------------------------------------------------------------
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 6.0

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# Every port sits on the east edge, in a window around its middle sized for two
# M4 tracks a pin with a quarter spare.
set port_count [llength [$block getBTerms]]
set window [expr {$port_count * 2 * 0.048 * 1.25}]
set low    [expr {($height - $window) / 2}]
set high   [expr {($height + $window) / 2}]
place_pins -hor_layers M4 -ver_layers M5 \
    -exclude top:* -exclude bottom:* -exclude left:* \
    -exclude right:0-[format %.2f $low] -exclude right:[format %.2f $high]-[format %.2f $height] \
    -group_pins [get_ports bc_*] \
    -group_pins [get_ports wl_*] \
    -group_pins [get_ports rs_*] \
    -group_pins [get_ports {cfg_* rst_n}] \
    -group_pins [get_ports scan_*]

save_stage
