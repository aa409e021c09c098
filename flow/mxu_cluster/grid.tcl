# ==============================================================================
# grid.tcl  -  cluster power grid, bumps on M9 down to the tiles' M6 pins
# ==============================================================================

source [file dirname [info script]]/load.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Bumps
# ------------------------------------------------------------------------------
# Bumps stand on a 48 um grid and alternate between VDD and VSS in both
# directions, which gives each rail one bump per 4,608 um2. The column nearest
# the spine is set back so that its pads clear the notch's vertical edge, and
# the notch's horizontal edge falls midway between two rows. Only bumps whose
# pad lies wholly over the outline are kept.
set bump_pitch 48.0
set bump_pad   16.0
set outline    [$block getDieAreaPolygon]
set die        [$block getDieArea]
set width      [expr {[$die xMax] / double($dbu)}]
set height     [expr {[$die yMax] / double($dbu)}]

# The notch's inner corner is the one vertex of the outline inside its box.
foreach point [$outline getPoints] {
    lassign $point x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    if {$x > 0 && $x < $width && $y > 0 && $y < $height} {
        set notch_x $x
        set notch_y $y
    }
}
set spine_column [expr {$notch_x - $bump_pad / 2 - 1.0}]
set first_x      [expr {fmod($spine_column, $bump_pitch)}]
set first_y      [expr {fmod($notch_y - $bump_pitch / 2, $bump_pitch)}]

proc pad_inside {x y} {
    set half [expr {$::bump_pad / 2}]
    if {$x - $half < 0 || $x + $half > $::width || $y - $half < 0 || $y + $half > $::height} { return 0 }
    expr {$x + $half <= $::notch_x || $y + $half <= $::notch_y}
}

set bumps  {}
set column 0
for {set x $first_x} {$x < $width} {set x [expr {$x + $bump_pitch}]} {
    set row 0
    for {set y $first_y} {$y < $height} {set y [expr {$y + $bump_pitch}]} {
        set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
        if {[pad_inside $x $y]} { lappend bumps [list $net $x $y] }
        incr row
    }
    incr column
}
foreach net {VDD VSS} {
    puts [format "grid: %d %s bumps" [llength [lsearch -all -index 0 $bumps $net]] $net]
}

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
# Rails on M1 and M2 and straps on M5 and M6 serve the cells in the channels.
# M7 straps cross everything, the tiles included, and land on the M6 straps of
# both. M8 and M9 carry no signals, so their straps cover most of the outline
# at the 1.6 um that the deck's 2 um width limit allows, 1 um apart, and every
# bump pad lies over straps of both nets.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.8   -pitch 10.8 -offset 2.0 \
    -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.0   -pitch 5.2  -offset 1.0 \
    -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.0   -pitch 5.2  -offset 1.0 \
    -extend_to_boundary

# Via arrays above M6 at the pitches that the deck's cut spacing needs
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Tile grids
# ------------------------------------------------------------------------------
# The tiles' supply pins are their M6 straps; the core grid's M7 straps drop
# onto them.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells mxu_tile -halo 0
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# ------------------------------------------------------------------------------
# Bump feed points
# ------------------------------------------------------------------------------
# Each bump feeds its net at the middle of every M9 strap of that net under its
# pad. Straps beside the notch stop short of it, and a bump above their end
# feeds only the straps that reach it. The list is what the drop analysis
# takes as its sources.
set m9     [[ord::get_db_tech] findLayer M9]
set report [open $output/bumps.csv w]
puts $report "bump,net,layer,x_um,y_um"
set index 0
foreach bump $bumps {
    lassign $bump net x y
    set points 0
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m9} continue
            set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            if {abs($centre - $x) > $bump_pad / 2} continue
            if {$y < [$box yMin] / double($dbu) || $y > [$box yMax] / double($dbu)} continue
            puts $report [format "%d,%s,M9,%.3f,%.3f" $index $net $centre $y]
            incr points
        }
    }
    if {!$points} { error "grid: bump $index ($net at $x, $y) has no strap of its net" }
    incr index
}
close $report

save_stage
