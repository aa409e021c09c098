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
# The M5 straps' offset puts two straps of each net over the rows of the 11 um
# spine, 5.4 um apart, so that its clock buffers are never more than 2.4 um
# of thin rail away from a via stack. M7 straps cross everything, the tiles
# included, and land on the M6 straps of both. They stand 5.4 um apart on
# each net, because each tile draws about 90 mW through them alone, and still
# leave three quarters of the M7 tracks over a tile to the top's buses. M8
# and M9 carry no signals, so their straps cover two thirds of the outline:
# 1.96 um wide, just under the deck's 2 um limit, and 1.04 um apart, the
# spacing that any strap longer than 1 um needs. Every bump pad lies over
# straps of both nets.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 3.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.8   -pitch 5.4  -offset 2.0 \
    -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width 1.96  -spacing 1.04  -pitch 6.0  -offset 1.0 \
    -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.96  -spacing 1.04  -pitch 6.0  -offset 1.0 \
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

# ------------------------------------------------------------------------------
# Spine beside tile 5
# ------------------------------------------------------------------------------
# From the tile's lower edge to the top of its result pins, the spine
# carries the tile's 256 results down past the 302 bits of the buses that
# climb to its branches, on its own 12 um. That stretch has no rows, so the
# straps on M5 to M7 and their vias stop short of it and leave it the tracks
# that they took.
set tile5    [$block findInst u_tile5]
set spine_x0 [[[$block findInst u_tile4] getBBox] xMax]
set spine_x1 [[[$block findInst u_tile3] getBBox] xMin]
set stretch0 [[$tile5 getBBox] yMin]
set stretch1 $stretch0
foreach term [$tile5 getITerms] {
    if {![string match rs_data* [[$term getMTerm] getName]]} continue
    set stretch1 [expr {max($stretch1, [[$term getBBox] yMax])}]
}
set strap_metals [lmap name {M5 M6 M7} { [ord::get_db_tech] findLayer $name }]
set cut 0
foreach net_name {VDD VSS} {
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box xCenter] <= $spine_x0 || [$box xCenter] >= $spine_x1} continue
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL" || ([$via getTopLayer] ni $strap_metals && [$via getBottomLayer] ni $strap_metals)} continue
                if {[$box yCenter] > $stretch0 && [$box yCenter] < $stretch1} { odb::dbSBox_destroy $box }
                continue
            }
            set metal [$box getTechLayer]
            if {$metal ni $strap_metals || [$box yMax] <= $stretch0 || [$box yMin] >= $stretch1} continue
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
            odb::dbSBox_destroy $box
            if {$bottom < $stretch0} { odb::dbSBox_create $wire $metal $left $bottom $right $stretch0 STRIPE }
            if {$top > $stretch1}    { odb::dbSBox_create $wire $metal $left $stretch1 $right $top STRIPE }
            incr cut
        }
    }
}
puts [format "grid: %d straps on M5 to M7 over the spine cut from %.1f to %.1f um" $cut \
          [expr {$stretch0 / double($dbu)}] [expr {$stretch1 / double($dbu)}]]

# ------------------------------------------------------------------------------
# Rails under the notch's pins
# ------------------------------------------------------------------------------
# The activation and weight pins stand on M5 along the notch's lower edge, so
# the M5 straps there stop short of the front band's top two rails, which
# would then be fed only from their far ends. Each strap that ends below a
# rail of its net is joined to that rail on M3, from the pad of its last via
# stack, with one more M2 to M3 via. M3 carries no pins there.
set m2    [[ord::get_db_tech] findLayer M2]
set m3    [[ord::get_db_tech] findLayer M3]
set m5    [[ord::get_db_tech] findLayer M5]
set reach [expr {round(0.6 * $dbu)}]

foreach net_name {VDD VSS} {
    set rails  {}
    set straps {}
    set pads   {}
    set stacks {}
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via ne "NULL" && [$via getBottomLayer] eq $m2 && [$via getTopLayer] eq $m3} {
                    lappend stacks [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                                        [expr {([$box yMin] + [$box yMax]) / 2}] $via $wire]
                }
            } elseif {[$box getTechLayer] eq $m2 && [$box getDY] < 0.05 * $dbu} {
                lappend rails [list [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
            } elseif {[$box getTechLayer] eq $m5} {
                lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMax]]
            } elseif {[$box getTechLayer] eq $m3} {
                lappend pads [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }

    set joined 0
    foreach strap $straps {
        lassign $strap x top
        set last ""
        foreach stack $stacks {
            lassign $stack stack_x stack_y
            if {abs($stack_x - $x) > 2 || $stack_y > $top} continue
            if {$last eq "" || $stack_y > [lindex $last 1]} { set last $stack }
        }
        if {$last eq ""} continue
        lassign $last stack_x stack_y via wire

        set next ""
        foreach rail $rails {
            lassign $rail left right rail_y
            if {$rail_y <= $top || $rail_y - $stack_y > $reach || $x < $left || $x > $right} continue
            if {$next eq "" || $rail_y < $next} { set next $rail_y }
        }
        set pad ""
        foreach candidate $pads {
            lassign $candidate left bottom right upper
            if {$left <= $stack_x && $right >= $stack_x && $bottom <= $stack_y && $upper >= $stack_y} {
                set pad $candidate
            }
        }
        if {$next eq "" || $pad eq ""} continue

        lassign $pad left bottom right upper
        odb::dbSBox_create $wire $m3 $left $bottom $right [expr {$next + $upper - $stack_y}] STRIPE
        odb::dbSBox_create $wire $via $stack_x $next STRIPE
        incr joined
    }
    puts "grid: $joined $net_name rails joined on M3 above the ends of their straps"
}

check_power_grid -net VDD
check_power_grid -net VSS

# ------------------------------------------------------------------------------
# Bump feed points
# ------------------------------------------------------------------------------
# A bump's pad lands on every M9 strap of its net under its 16 um footprint,
# so each of those straps is fed along the pad's whole length: a point every
# strap width, as the drop analysis takes a point to be a square as wide as
# the strap. Straps beside the notch stop short of it, and a bump above their
# end feeds only the straps that reach it. The list is what the drop analysis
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
            set strap  [expr {[$box getDX] / double($dbu)}]
            set bottom [expr {[$box yMin] / double($dbu)}]
            set top    [expr {[$box yMax] / double($dbu)}]
            if {abs($centre - $x) > $bump_pad / 2} continue
            if {$y < $bottom || $y > $top} continue
            set low    [expr {max($y - $bump_pad / 2, $bottom) + $strap / 2}]
            set high   [expr {min($y + $bump_pad / 2, $top) - $strap / 2}]
            set count  [expr {int(floor(($high - $low) / $strap + 1e-6)) + 1}]
            set step   [expr {$count > 1 ? ($high - $low) / ($count - 1) : 0.0}]
            for {set point 0} {$point < $count} {incr point} {
                puts $report [format "%d,%s,M9,%.3f,%.3f" $index $net $centre [expr {$low + $point * $step}]]
                incr points
            }
        }
    }
    if {!$points} { error "grid: bump $index ($net at $x, $y) has no strap of its net" }
    incr index
}
close $report

save_stage
