# ==============================================================================
# floorplan.tcl  -  L-shaped cluster outline, tiles, rows and pins
# ==============================================================================

source [file dirname [info script]]/load.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} { expr {double($value) / $::dbu} }
proc snap_down {value step} { expr {floor($value / $step + 1e-9) * $step} }
proc snap_up   {value step} { expr {ceil($value / $step - 1e-9) * $step} }

# The next track of a layer whose tracks start 12 nm from the origin, as the
# kit's M4 and M5 tracks do
proc next_track {value pitch} { expr {ceil(($value - 0.012) / $pitch - 1e-9) * $pitch + 0.012} }

# ------------------------------------------------------------------------------
# Tiles
# ------------------------------------------------------------------------------
set tiles {}
for {set index 0} {$index < 6} {incr index} {
    set tile [$block findInst u_tile$index]
    if {$tile eq "NULL"} { error "floorplan: the netlist has no u_tile$index" }
    lappend tiles $tile
}
set tile_master [[lindex $tiles 0] getMaster]
set tile_width  [um [$tile_master getWidth]]
set tile_height [um [$tile_master getHeight]]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# Two columns of tiles with the spine between them. The west column holds four
# tiles above a south band, the east column two, and the router's quarter
# takes the rest of the bounding box to the northeast. Every channel, the
# spine and the bands are at most the specification's 12 um. The outline is
# whole rows high, and tile origins go on the M4 pitch in y, so the tiles'
# pins meet the tracks, and on the site grid in x.
set channel    12.0
set site_width 0.054
set row_height 0.27
set m4_pitch   0.048
set east_x     [snap_down [expr {$tile_width + $channel}] $site_width]
set width      [snap_down [expr {$east_x + $tile_width + $channel}] $site_width]
set height     [snap_down [expr {4 * ($tile_height + $channel)}] $row_height]

# The west column is stacked from the top down, so no gap exceeds a channel.
set west_y {}
set y [snap_down [expr {$height - $tile_height}] $m4_pitch]
for {set row 0} {$row < 4} {incr row} {
    set west_y [linsert $west_y 0 $y]
    set y [snap_up [expr {$y - $channel - $tile_height}] $m4_pitch]
}
set notch_x $east_x
set notch_y [expr {[lindex $west_y 1] + $tile_height}]
set east_y  [list 0 [snap_up [expr {$notch_y - $channel - $tile_height}] $m4_pitch]]

set outline [list 0 0  $width 0  $width $notch_y  $notch_x $notch_y  $notch_x $height  0 $height]
initialize_floorplan -site asap7sc7p5t -die_area $outline -core_area $outline
source $platform/openRoad/make_tracks.tcl

set area [expr {$width * $height - ($width - $notch_x) * ($height - $notch_y)}]
puts [format "outline: %.3f x %.3f um box, notch above x %.3f and y %.3f, %.1f um2" \
          $width $height $notch_x $notch_y $area]
set gaps [list [lindex $west_y 0]]
foreach low [lrange $west_y 0 2] high [lrange $west_y 1 3] { lappend gaps [expr {$high - $low - $tile_height}] }
lappend gaps [expr {[lindex $east_y 1] - $tile_height}] [expr {$notch_y - [lindex $east_y 1] - $tile_height}]
lappend gaps [expr {$east_x - $tile_width}] [expr {$width - $east_x - $tile_width}]
puts [format "outline: widest channel or band %.3f um (spine %.3f um)" \
          [tcl::mathfunc::max {*}$gaps] [expr {$east_x - $tile_width}]]

# ------------------------------------------------------------------------------
# Tile placement
# ------------------------------------------------------------------------------
# The west column faces east and the east column is mirrored to face west, so
# every tile's ports face the spine.
set west_tiles {0 1 4 5}
set east_tiles {2 3}
foreach index $west_tiles y $west_y {
    place_macro -macro_name u_tile$index -location [list 0 $y] -orientation R0 -exact
}
foreach index $east_tiles y $east_y {
    place_macro -macro_name u_tile$index -location [list $east_x $y] -orientation MY -exact
}
foreach tile $tiles { $tile setPlacementStatus FIRM }

# ------------------------------------------------------------------------------
# Rows
# ------------------------------------------------------------------------------
set halo 1.0
cut_rows -halo_width_x $halo -halo_width_y $halo

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# Ports of a bus follow their bit order.
proc ports_of {patterns} {
    set found {}
    foreach pattern $patterns {
        set group {}
        foreach port [get_ports $pattern] {
            set name [get_full_name $port]
            set bit 0
            regexp {\[(\d+)\]$} $name -> bit
            lappend group [list $name $bit]
        }
        foreach entry [lsort -integer -index 1 $group] { lappend found [lindex $entry 0] }
    }
    return $found
}

# Lays the ports in a line from (x, y) in steps of (dx, dy), with each pin
# drawn inward from its edge by the given side.
set pin_length 0.3
proc line_of_pins {ports layer x y dx dy inward} {
    set width  [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($::dbu)}]
    set length $::pin_length
    lassign $inward ix iy
    if {$ix != 0} { set size [list $length $width] } else { set size [list $width $length] }
    foreach port $ports {
        set centre [list [expr {$x + $ix * $length / 2}] [expr {$y + $iy * $length / 2}]]
        place_pin -pin_name $port -layer $layer -location $centre -pin_size $size
        set x [expr {$x + $dx}]
        set y [expr {$y + $dy}]
    }
    return [list $x $y]
}

# The router treats the notch as an obstruction, so pins on its edges stand
# back from it by the end-of-line keep-out.
set keep_out 0.1

# Activations and weights on the notch's horizontal edge, from near the inner
# corner eastward, on every third M5 track. Both lines of pins start a few
# routing cells away from the corner, whose cells the notch half blocks.
set corner_gap 6.0
set m5_pitch   0.048
set pin_step   [expr {3 * $m5_pitch}]
set start_x    [next_track [expr {$notch_x + $corner_gap}] $m5_pitch]
set edge_y     [expr {$notch_y - $keep_out}]
set front      [ports_of {act_valid act_ready act_data*}]
lappend front {*}[ports_of {wgt_valid wgt_ready wgt_tile* wgt_mem* wgt_addr* wgt_data*}]
lassign [line_of_pins $front M5 $start_x $edge_y $pin_step 0 {0 -1}] front_end
puts [format "pins: %d on the notch's horizontal edge, x %.2f to %.2f um" [llength $front] $start_x $front_end]

# Results on the notch's vertical edge, from near the inner corner northward
set start_y [next_track [expr {$notch_y + $corner_gap}] $m4_pitch]
set edge_x  [expr {$notch_x - $keep_out}]
set back    [ports_of {res_valid res_ready res_last res_data*}]
lassign [line_of_pins $back M4 $edge_x $start_y 0 $pin_step {-1 0}] - back_end
puts [format "pins: %d on the notch's vertical edge, y %.2f to %.2f um" [llength $back] $start_y $back_end]

# South edge: the core clock enters under the spine, the reset and test pins
# sit beside it under the first tile's port edge, and the APB port lies
# further west under the band that holds its logic.
set south_step [expr {10 * $m5_pitch}]
set spine_x    [expr {($tile_width + $east_x) / 2}]
set clock_x    [next_track $spine_x $m5_pitch]
line_of_pins clk M5 $clock_x 0 0 0 {0 1}

set test [ports_of {rst_n test_mode scan_en scan_in* scan_out*}]
set test [lmap port $test { if {$port in {scan_in[8] scan_out[8]}} continue; set port }]
set test_x [expr {$clock_x - 2.0 - [llength $test] * $south_step}]
line_of_pins $test M5 $test_x 0 $south_step 0 {0 1}

set apb [ports_of {apb_clk apb_rst_n apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*
                   apb_pready apb_pslverr apb_prdata* scan_in[8] scan_out[8]}]
set apb_x [expr {$test_x - 4.0 - [llength $apb] * $south_step}]
lassign [line_of_pins $apb M5 $apb_x 0 $south_step 0 {0 1}] apb_end
puts [format "pins: %d on the south edge, x %.2f to %.2f um" \
          [expr {[llength $test] + [llength $apb] + 1}] $apb_x $clock_x]

# ------------------------------------------------------------------------------
# Hub region
# ------------------------------------------------------------------------------
# The broadcast hub is held to the inner corner, where the spine meets the
# front end, so that its hops to the six branches stay short. The other units
# settle by their pins and tiles: fences around the front and back ends would
# pack their buses into the spine, which has the least room for wires.
set band_low [expr {$notch_y - $channel}]
set hub_x    [expr {$notch_x + 3 * $channel}]
set hub      [odb::dbRegion_create $block hub]
$hub setRegionType INCLUSIVE
odb::dbBox_create $hub [expr {round($tile_width * $dbu)}] [expr {round($band_low * $dbu)}] \
    [expr {round($hub_x * $dbu)}] [expr {round($notch_y * $dbu)}]
set hub_group [odb::dbGroup_create $hub hub]
foreach inst [$block getInsts] {
    if {[string match {u_bcast.hub_*} [string map {\\ {}} [$inst getName]]]} { $hub_group addInst $inst }
}
if {![llength [$hub_group getInsts]]} { error "floorplan: no hub register found" }
puts "region: hub, [llength [$hub_group getInsts]] cells"

set unplaced [lmap term [$block getBTerms] {
    if {[$term getFirstPinPlacementStatus] ne "NONE"} continue
    $term getName
}]
if {[llength $unplaced]} { error "floorplan: ports without a pin: $unplaced" }

save_stage
