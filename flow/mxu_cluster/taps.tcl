# ==============================================================================
# taps.tcl  -  well taps and row end caps
# ==============================================================================

source [file dirname [info script]]/load.tcl

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Hop repeaters stand aside
# ------------------------------------------------------------------------------
# A tap is never put under a fixed cell, so the rows of the hop fields would
# keep gaps of over 30 um between taps. The repeaters are lifted while the
# taps go in and are put back beside them.
set hops {}
foreach inst [$block getInsts] {
    if {[string match hop_* [$inst getName]]} {
        lappend hops [list $inst {*}[$inst getLocation] [$inst getOrient]]
        $inst setPlacementStatus NONE
    }
}

# The spine's rows are under 12 um long between two tiles, so the end caps,
# which are taps too, keep every cell there within the kit's reach.
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -distance 25 -halo_width_x 1.0 -halo_width_y 1.0

# ------------------------------------------------------------------------------
# Hop repeaters back, clear of the taps
# ------------------------------------------------------------------------------
set taken [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "TAPCELL_ASAP7_75t_R"} {
        lassign [$inst getLocation] x y
        dict lappend taken $y [list $x [expr {$x + [[$inst getMaster] getWidth]}]]
    }
}

set site_step [[[lindex [$block getRows] 0] getSite] getWidth]
set moved 0
foreach hop $hops {
    lassign $hop inst x y orient
    set width [[$inst getMaster] getWidth]
    set start $x
    set clear 0
    while {!$clear} {
        set clear 1
        foreach span [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}] {
            lassign $span low high
            if {$x < $high && $x + $width > $low} {
                set x [expr {$high + ($site_step - ($high - $start) % $site_step) % $site_step}]
                set clear 0
                break
            }
        }
    }
    if {$x != $start} { incr moved }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend taken $y [list $x [expr {$x + $width}]]
}
puts "taps: [llength $hops] hop repeaters put back, $moved moved clear of a tap"

save_stage
