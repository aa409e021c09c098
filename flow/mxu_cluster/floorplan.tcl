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
# The notch's horizontal edge stands 0.1 um above the front end's top row,
# since the grid drops a rail that lies on the outline's inner edge.
set notch_x $east_x
set notch_y [expr {[snap_down [expr {[lindex $west_y 1] + $tile_height}] $row_height] + 0.1}]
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

# The spine beside tile 5 has no rows from the tile's lower edge to the top
# of its result pins. Every one of the tile's 558 port wires runs down that
# stretch, which needs all of its vertical tracks (587 nets across y 380 um
# against about 620 tracks, run 15), so it holds no cells and the grid leaves
# it too.
set tile5_box [[$block findInst u_tile5] getBBox]
set stretch0  [$tile5_box yMin]
set stretch1  $stretch0
foreach term [[$block findInst u_tile5] getITerms] {
    if {[string match rs_data* [[$term getMTerm] getName]]} {
        set stretch1 [expr {max($stretch1, [[$term getBBox] yMax])}]
    }
}
set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= [$tile5_box xMax] && [$box yMin] < $stretch1 && [$box yMax] > $stretch0} {
        odb::dbRow_destroy $row
        incr removed
    }
}
puts [format "rows: %d removed in the spine from %.1f to %.1f um" $removed [um $stretch0] [um $stretch1]]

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

# Lays the ports evenly from one point to another along an edge, each pin on
# the next track of its layer and drawn inward from the edge by the given side.
set pin_length 0.3
proc line_of_pins {ports layer from to inward} {
    set width  [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($::dbu)}]
    set length $::pin_length
    lassign $from x0 y0
    lassign $to x1 y1
    lassign $inward ix iy
    if {$ix != 0} { set size [list $length $width] } else { set size [list $width $length] }
    set steps [expr {max([llength $ports] - 1, 1)}]
    set index 0
    foreach port $ports {
        set x [expr {$x0 + ($x1 - $x0) * $index / double($steps)}]
        set y [expr {$y0 + ($y1 - $y0) * $index / double($steps)}]
        if {$ix == 0} { set x [next_track $x $::track_pitch] } else { set y [next_track $y $::track_pitch] }
        set centre [list [expr {$x + $ix * $length / 2}] [expr {$y + $iy * $length / 2}]]
        place_pin -pin_name $port -layer $layer -location $centre -pin_size $size
        incr index
    }
}

# The router treats the notch as an obstruction, so pins on its edges stand
# back from it by the end-of-line keep-out. Pins on M5 and M4 share the
# 48 nm track pitch.
set keep_out    0.1
set track_pitch 0.048
set corner_gap  6.0
set end_gap     3.0

# Weights and activations on the notch's horizontal edge. The weight port sits
# next to the inner corner, because its register feeds the spine directly.
# The activation lanes follow in order eastward over the rest of the edge, so
# that every lane's ingress and splitter stand under their own pins and only
# the compacted beat travels west to the hub.
set edge_y       [expr {$notch_y - $keep_out}]
set weight_span  45.0
set weight_x     [expr {$notch_x + $corner_gap}]
set activation_x [expr {$weight_x + $weight_span + $corner_gap}]
set front_end_x  [expr {$width - $end_gap}]
set weights      [ports_of {wgt_ready wgt_valid wgt_tile* wgt_mem* wgt_addr* wgt_data*}]
set activations  [ports_of {act_ready act_valid act_data*}]
line_of_pins $weights M5 [list $weight_x $edge_y] [list [expr {$weight_x + $weight_span}] $edge_y] {0 -1}
line_of_pins $activations M5 [list $activation_x $edge_y] [list $front_end_x $edge_y] {0 -1}
puts [format "pins: %d weight pins at x %.1f to %.1f um, %d activation pins at x %.1f to %.1f um" \
          [llength $weights] $weight_x [expr {$weight_x + $weight_span}] \
          [llength $activations] $activation_x $front_end_x]

# Results on the notch's vertical edge, on consecutive M4 tracks level with
# the channel west of the inner corner, through which both halves of the
# FIFO's output leave, so that their wires cross the spine straight. The
# mouth of the channel below tile 5, where the high half used to leave,
# carried 541 nets across 531 tracks (run 15).
set edge_x      [expr {$notch_x - $keep_out}]
set results     [ports_of {res_ready res_valid res_last res_data*}]
set low_y       [expr {$notch_y + 0.5}]
set low_top     [expr {$low_y + ([llength $results] - 1) * $track_pitch}]
line_of_pins $results M4 [list $edge_x $low_y] [list $edge_x $low_top] {-1 0}
puts [format "pins: %d result pins at y %.1f to %.1f um" [llength $results] $low_y $low_top]

# South edge: the core clock enters under the spine, and the reset and test
# pins sit beside it under the first tile's port edge. The APB port lies under
# the east band, whose lower part holds the APB slave and the register file,
# so that neither the APB crossing nor the settings that go up to the front
# end take room in the spine. Its pins use every second track to fit the
# band's width.
set south_step [expr {10 * $track_pitch}]
set spine_x    [expr {($tile_width + $east_x) / 2}]
set clock_x    [next_track $spine_x $track_pitch]
line_of_pins clk M5 [list $clock_x 0] [list $clock_x 0] {0 1}

set test   [ports_of {rst_n test_mode scan_en scan_in* scan_out*}]
set test   [lmap port $test { if {$port in {scan_in[8] scan_out[8]}} continue; set port }]
set test_x [expr {$clock_x - 2.0 - [llength $test] * $south_step}]
line_of_pins $test M5 [list $test_x 0] [list [expr {$clock_x - 2.0}] 0] {0 1}

set east_band_x [expr {$east_x + $tile_width}]
set apb   [ports_of {apb_clk apb_rst_n apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*
                     apb_pready apb_pslverr apb_prdata* scan_in[8] scan_out[8]}]
set apb_x [next_track [expr {$east_band_x + 1.0}] $track_pitch]
set apb_end [expr {$apb_x + ([llength $apb] - 1) * 2 * $track_pitch}]
if {$apb_end > $width - 0.5} { error "floorplan: the APB pins do not fit under the east band" }
line_of_pins $apb M5 [list $apb_x 0] [list $apb_end 0] {0 1}
puts [format "pins: %d test and clock pins at x %.1f to %.1f um, %d APB pins at x %.1f to %.1f um" \
          [expr {[llength $test] + 1}] $test_x $clock_x [llength $apb] $apb_x $apb_end]

# ------------------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------------------
# Registers of each unit are held in the band that the floorplan gives it. A
# cell joins the first region whose patterns name it. A region is one
# rectangle, because the global placer takes a region's bounding box.
proc region {name box patterns} {
    set region [odb::dbRegion_create $::block $name]
    $region setRegionType INCLUSIVE
    lassign [lmap value $box { expr {round($value * $::dbu)} }] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    foreach inst [$::block getInsts] {
        if {[$inst getGroup] ne "NULL"} continue
        set inst_name [string map {\\ {}} [$inst getName]]
        foreach pattern $patterns {
            if {[string match $pattern $inst_name]} {
                $group addInst $inst
                break
            }
        }
    }
    if {![llength [$group getInsts]]} { error "floorplan: region $name holds no cell" }
}

set band_low [expr {$notch_y - $channel}]

# The broadcast hub stands at the inner corner, where the spine meets the
# front end, so that its wires to the six branches stay short. It sits over
# the west end of tile 3, from where the buses to tiles 0 and 2 can drop on
# M7 over tile 3 to the channel below it and leave the spine to the others.
# The weight router's registers share the corner under their own pins, so
# that a weight beat runs from its pin to the spine without doubling back,
# and so does the gather's request hub with its token pipeline, which is fed
# by job control and reaches the six request branches down the spine.
set hub_x [expr {$notch_x + 54.0}]
region hub [list $notch_x $band_low $hub_x $notch_y] \
    {u_bcast.hub_* u_bcast.u_cg_hub* u_wload.main* u_wload.skid* u_wload.ready* u_wload.u_cg_main* u_wload.hub_* u_jobctl.wake_q*
     u_gather.hub_* u_gather.token_* u_gather.corner_* u_gather.keep_*}

# Ingress, splitter, compactor and job control under the activation pins.
# Job control stays here because the thresholds that it holds for every
# lane keep each lane of the splitter under its own pins.
region front [list $hub_x $band_low $width $notch_y] {u_ingress.* u_split.* u_compact.* u_jobctl.*}

# Each result stage stands in the spine level with its tile's result ports,
# and each tile's broadcast and weight branches level with its own, so that
# the wires to the tile run straight across. Tiles 0 and 2, and tiles 1 and
# 3, face each other and share a stage across the whole spine; branches of
# facing tiles each take the half on their own side.
proc port_span {index pattern} {
    set tile [$::block findInst u_tile$index]
    set ys {}
    foreach term [$tile getITerms] {
        if {[string match $pattern [[$term getMTerm] getName]]} { lappend ys [lindex [$term getAvgXY] 2] }
    }
    list [expr {[tcl::mathfunc::min {*}$ys] / $::dbu}] [expr {[tcl::mathfunc::max {*}$ys] / $::dbu}]
}

# The stage reaches a little below its ports and the branches a little above
# theirs, and the two meet midway, so that neither is packed tighter than the
# spine allows.
set reach        6.0
set spine_middle [expr {($tile_width + $notch_x) / 2}]
foreach index {0 1 2 3 4 5} {
    lassign [port_span $index rs_data*] result_low result_high
    lassign [port_span $index {[bw][cl]_*}] branch_low branch_high
    dict set meets $index [expr {($result_high + $branch_low) / 2}]
    dict set lows $index [expr {$result_low - $reach}]
    dict set highs $index [expr {$branch_high + $reach}]
}
set upper_low [expr {[lindex $west_y 3] - $channel}]

# Tile 5's stage stands in the channel below it instead, where its hop
# starts, so that the spine beside the tile carries only through wires.
foreach stage {0 1 2 3} tiles {{0 2} {1 3} 4 5} {
    set low  [tcl::mathfunc::min {*}[lmap index $tiles { dict get $lows $index }]]
    set meet [tcl::mathfunc::min {*}[lmap index $tiles { dict get $meets $index }]]
    set box  [list $tile_width $low $notch_x $meet]
    if {$stage == 3} { set box [list [expr {$tile_width - 24.0}] $upper_low $notch_x [lindex $west_y 3]] }
    region stage$stage $box \
        [concat [list "u_gather.g_stage\\\[$stage\\\].*"] \
             [lmap index $tiles { string cat "u_gather.g_request\\\[$index\\\].*" }] \
             [lmap index $tiles { string cat "u_gather.g_select\\\[$index\\\].*" }]]
}
foreach index {0 1 2 3 4 5} {
    switch $index {
        0 - 1   { lassign [list $tile_width $spine_middle] left right }
        2 - 3   { lassign [list $spine_middle $notch_x] left right }
        default { lassign [list $tile_width $notch_x] left right }
    }
    set meet [dict get $meets $index]
    if {$index in {0 1 2 3}} {
        set partner [expr {$index ^ 2}]
        set meet [tcl::mathfunc::min $meet [dict get $meets $partner]]
    }
    set patterns [list "u_bcast.g_branch\\\[$index\\\].*" "u_wload.g_branch\\\[$index\\\].*" \
                      "tile_gate_en\\\[$index\\\]*"]
    for {set bit [expr {8 * $index}]} {$bit < 8 * $index + 8} {incr bit} {
        lappend patterns "tile_col_mask\\\[$bit\\\]*"
    }
    region branch$index [list $left $meet $right [dict get $highs $index]] $patterns
}

# Result chain. The spine between a pair of tiles and the corner already
# carries the broadcast and weight buses, so the chain leaves it: tiles 0 and
# 2 are ORed in the south band and tiles 1 and 3 in the channel above tile 0,
# and each hop from there runs up over the west tiles on M7. Tiles 4 and 5 are
# ORed at the mouth of the channel west of the corner, next to the FIFO.
set mouth 48.0
proc channel_mouth {top} {
    list [expr {$::tile_width - $::mouth}] [expr {$top - $::channel}] $::tile_width $top
}
region chain02 [channel_mouth [lindex $west_y 0]] {u_gather.chain_02* u_gather.u_cg_chain_02*}
region chain13 [channel_mouth [lindex $west_y 1]] {u_gather.chain_13* u_gather.u_cg_chain_13*}

# The high half of the chain goes the other way, up to the channel below
# tile 5, so that the spine beside tile 4 carries only half of its results
# beside the buses to tiles 4 and 5. Tile 5's high half is ORed there
# without a hop, and the sum hops down over tiles 4 and 1 to the FIFO's
# high half.
set chain45_high {}
for {set bit 128} {$bit < 256} {incr bit} { lappend chain45_high "u_gather.chain_45_q\\\[$bit\\\]*" }
region chain45hi [list [expr {$tile_width - 72.0}] $upper_low [expr {$tile_width - 24.0}] [lindex $west_y 3]] \
    $chain45_high

# Tiles 4 and 5 are ORed at the mouth of the channel west of the corner,
# where their results arrive from the spine and from the hop over tile 4.
set fifo_channel_low [expr {[lindex $west_y 2] - $channel}]
set chain45_x        [expr {$tile_width - $mouth}]
region chain45 [list $chain45_x $fifo_channel_low $tile_width [lindex $west_y 2]] \
    {u_gather.chain_45* u_gather.u_cg_chain_45*}

# The output FIFO is cut by bits between the channel west of the corner,
# which holds the low half and the FIFO's control, and the channel above
# tile 0, which holds the high half next to the chain register of tiles 1
# and 3.
proc fifo_bits {low high} {
    set patterns {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend patterns "u_outfifo.entry_data_q\\\[*\\\]\\\[$bit\\\]*" "u_outfifo.out_data_q\\\[$bit\\\]*"
    }
    return $patterns
}
region fifo_high [list 0 [expr {[lindex $west_y 1] - $channel}] [expr {$tile_width - $mouth}] [lindex $west_y 1]] \
    [fifo_bits 128 255]

# The FIFO's merge gates and control share the mouth with the chain
# register, so that each bit is merged where the results of tiles 0 to 3
# come up over tile 1, and only the write bus goes on into the channel.
set fifo_low [odb::dbGroup_create [$block findRegion chain45] fifo_low]
foreach inst [$block getInsts] {
    if {[$inst getGroup] eq "NULL" && [string match u_outfifo.* [$inst getName]]} { $fifo_low addInst $inst }
}

# APB slave over the APB pins, and the register file at the top of the east
# band, next to job control, which reads its settings. Between them run only
# the held words of the APB crossing.
region control [list $east_band_x 0 $width [expr {$tile_height / 2}]] {u_apb.*}
region registers [list $east_band_x [lindex $east_y 1] $width $band_low] {u_regs.*}

# The logic in front of a chain or FIFO register goes with it, so that two
# result buses are ORed where the register stands and only one bus leaves.
proc take_input_logic {name} {
    set group    [$::block findGroup $name]
    set frontier [$group getInsts]
    while {[llength $frontier]} {
        set next {}
        foreach inst $frontier {
            foreach term [$inst getITerms] {
                set net [$term getNet]
                if {![$term isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                foreach other [$net getITerms] {
                    set driver [$other getInst]
                    set master [$driver getMaster]
                    if {![$other isOutputSignal] || [$driver getGroup] ne "NULL"} continue
                    if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
                    $group addInst $driver
                    lappend next $driver
                }
            }
        }
        set frontier $next
    }
}
foreach name {chain02 chain13 chain45 chain45hi fifo_high fifo_low} { take_input_logic $name }

# The low half is then cut into slices of bits along the rest of the
# channel, each with every entry, the read mux and the output register of
# its bits, so that only the write bus and the output bus run along it.
proc take_cone {group from inst} {
    $from removeInst $inst
    $group addInst $inst
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {![$term isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[llength [$net getITerms]] != 2} continue
        foreach other [$net getITerms] {
            set driver [$other getInst]
            if {![$other isOutputSignal] || [$driver getGroup] ne $from} continue
            if {[[$driver getMaster] isSequential]} continue
            take_cone $group $from $driver
        }
    }
}

set slice_bits  8
set slice_count [expr {128 / $slice_bits}]
set slice_width [expr {$chain45_x / $slice_count}]
for {set slice 0} {$slice < $slice_count} {incr slice} {
    set x0 [expr {$chain45_x - ($slice + 1) * $slice_width}]
    set region [odb::dbRegion_create $block fifo_slice$slice]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($fifo_channel_low * $dbu)}] \
        [expr {round(($x0 + $slice_width) * $dbu)}] [expr {round([lindex $west_y 2] * $dbu)}]
    set group [odb::dbGroup_create $region fifo_slice$slice]
    set low  [expr {$slice * $slice_bits}]
    set high [expr {$low + $slice_bits - 1}]
    foreach inst [$fifo_low getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {![regexp {^u_outfifo\.(entry_data_q\[\d+\]|out_data_q)\[(\d+)\]} $name -> kind bit]} continue
        if {$bit >= $low && $bit <= $high} { take_cone $group $fifo_low $inst }
    }
}

# Gates carry no unit name in the flat netlist, so each one joins a region by
# the cells on its nets, a level of logic per pass: first only where all of
# them lie in one region, then the region that holds most of them. A gate
# left out of every region would be pushed out of all of them, far from its
# nets. Registers and clock gates keep their own place, and nets of wide
# fanout, which reach across units, are passed over.
set fanout_limit 24
for {set pass 0} {$pass < 10} {incr pass} {
    set joins {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$inst getGroup] ne "NULL" || [$master isBlock] || [$master isSequential]} continue
        if {[string match ICG* [$master getName]]} continue
        set votes {}
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            if {[llength [$net getITerms]] > $fanout_limit} continue
            foreach other [$net getITerms] {
                set group [[$other getInst] getGroup]
                if {$group ne "NULL"} { dict incr votes $group }
            }
        }
        if {![dict size $votes] || ($pass < 5 && [dict size $votes] > 1)} continue
        lappend joins $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    }
    foreach {inst group} $joins { $group addInst $inst }
}
foreach group [$block getGroups] {
    puts [format "region: %-8s %5d cells" [$group getName] [llength [$group getInsts]]]
}

# ------------------------------------------------------------------------------
# Hops over the tiles
# ------------------------------------------------------------------------------
# The spine has room for about one 256-bit bus beside the broadcast and weight
# buses, but past tiles 1 and 3, and past tile 4, it would have to carry both
# those buses going out and the results coming back. Buses that go from one
# channel to another therefore hop straight over a tile on M7, where there is
# room for thousands of wires. The buses to tiles 4 and 5 stay in the spine,
# because the mouth of the channel west of the corner is full with the
# results that meet there.
#
#   buses to tiles 0 and 2           front end down over tile 3
#   column masks of tiles 0 to 3     front end down over tile 3
#   results of tile 5                down over tile 4 to their chain register
#   results of tiles 0 and 2         south band up over tile 0 to the next one
#   low half, results of tiles 0-3   up over tile 1 to the FIFO's low half
#   high half, results of tiles 4-5  down over tile 1 to the FIFO's high half
#   high half of the FIFO's output   up over tile 1 to the pins
#
# Each bit gets a buffer at both ends of its hop, straight above each other,
# fixed through global placement, and the wire between them is kept as it
# is, so that no repair buffer pulls it back into the spine. Each set of hops
# takes its own three rows in a channel. The set that crosses two tiles (the
# FIFO's high half down over tiles 4 and 1) gets a third buffer in the
# channel between, on the rows that the other sets leave there: with two
# buffers, sign-off read 0.34 to 0.35 ns of slew at the far end of 230 um,
# against 0.32 ns (run 11).
set hop_cell BUFx4f_ASAP7_75t_R
set hop_rows 3

# Nets that feed the branch registers of both given tiles, with those inputs
proc shared_inputs {indexes} {
    set inputs {}
    foreach inst [$::block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        set tile ""
        foreach index $indexes {
            if {[string match "u_bcast.g_branch\\\[$index\\\].*" $name] ||
                [string match "u_wload.g_branch\\\[$index\\\].*" $name]} { set tile $index }
        }
        set data [$inst findITerm D]
        if {$tile eq "" || $data eq "NULL" || [$data getNet] eq "NULL"} continue
        dict set inputs [$data getNet] $tile "[$inst getName]/D"
    }
    set shared {}
    dict for {net loads} $inputs {
        if {[dict size $loads] == [llength $indexes]} { dict set shared $net [dict values $loads] }
    }
    return $shared
}

# Nets from one region's cells to given other regions, with those inputs
proc crossing_inputs {from to} {
    set inputs {}
    foreach inst [[$::block findGroup $from] getInsts] {
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {![$term isOutputSignal] || $net eq "NULL"} continue
            foreach other [$net getITerms] {
                set group [[$other getInst] getGroup]
                if {$group eq "NULL" || [$group getName] ni $to} continue
                dict lappend inputs $net "[[$other getInst] getName]/[[$other getMTerm] getName]"
            }
        }
    }
    return $inputs
}

# Nets from one region's cells to ports, with the ports
proc output_nets {from} {
    set nets {}
    foreach inst [[$::block findGroup $from] getInsts] {
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {[$term isOutputSignal] && $net ne "NULL" && [llength [$net getBTerms]]} { lappend nets $net }
        }
    }
    return $nets
}

# Orientation of the row that starts at height y and covers x
proc row_orient {x y} {
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] > $x} { return [$row getOrient] }
    }
    error "floorplan: no row at ($x, $y) for a hop buffer"
}

# Buffer k of n in a set of hops: columns run from x towards x_end across the
# given band of rows
proc hop_place {x x_end channel_low band k n} {
    set columns [expr {max(($n + $::hop_rows - 1) / $::hop_rows, 2)}]
    set step    [expr {($x_end - $x) / ($columns - 1)}]
    set column  [expr {$k / $::hop_rows}]
    set row     [expr {$band * $::hop_rows + $k % $::hop_rows}]
    set x [expr {round(($x + $column * $step) / $::site_width) * $::site_width}]
    set y [expr {(ceil(($channel_low + 1.0) / $::row_height) + $row) * $::row_height}]
    list [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
}

proc fix_at {buffer place} {
    set inst [$::block findInst [get_full_name $buffer]]
    lassign $place x y
    $inst setOrient [row_orient $x $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}

# A hop towards given load pins, or towards the ports of a net without them.
# With a middle place, a third buffer there halves the wire of the hop.
proc hop {name net loads from to {middle {}}} {
    if {[llength $loads]} {
        set low [insert_buffer -buffer_cell $::hop_cell -load_pins [get_pins $loads] \
                     -buffer_name ${name}_low -net_name ${name}_low]
    } else {
        set low [insert_buffer -buffer_cell $::hop_cell -net [get_nets [$net getName]] \
                     -buffer_name ${name}_low -net_name ${name}_low]
    }
    set buffers [list $low]
    set next $low
    if {[llength $middle]} {
        set mid [insert_buffer -buffer_cell $::hop_cell -load_pins [get_pins [get_full_name $low]/A] \
                     -buffer_name ${name}_mid -net_name ${name}_mid]
        fix_at $mid $middle
        lappend buffers $mid
        set next $mid
    }
    set high [insert_buffer -buffer_cell $::hop_cell -load_pins [get_pins [get_full_name $next]/A] \
                  -buffer_name ${name}_high -net_name ${name}_high]
    fix_at $low $to
    fix_at $high $from
    lappend buffers $high
    set_dont_touch $buffers
    foreach buffer [lrange $buffers 0 end-1] {
        set_dont_touch [get_nets -of_objects [get_pins [get_full_name $buffer]/A]]
    }
}

proc hop_set {name pairs span from_low from_band to_low to_band {middle_low {}} {middle_band 0}} {
    lassign $span x x_end
    set n [dict size $pairs]
    set k 0
    dict for {net loads} $pairs {
        set middle {}
        if {$middle_low ne ""} { set middle [hop_place $x $x_end $middle_low $middle_band $k $n] }
        hop hop_${name}_$k $net $loads [hop_place $x $x_end $from_low $from_band $k $n] \
            [hop_place $x $x_end $to_low $to_band $k $n] $middle
        incr k
    }
    puts "hops: $k $name"
}

# Job control holds the column masks in the front band, and every one of the
# 48 crossed the band's neck at the inner corner to its branch, where 532 nets
# met 508 tracks (run 15). Those of tiles 0 to 3 now drop over tile 3 with
# the south hops instead.
proc mask_inputs {tiles} {
    set inputs {}
    foreach inst [$::block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {![regexp {^tile_col_mask\[(\d+)\]} $name -> bit] || ($bit / 8) ni $tiles} continue
        set data [[$inst findITerm D] getNet]
        set gate ""
        foreach term [$data getITerms] {
            if {[$term isOutputSignal]} { set gate [$term getInst] }
        }
        if {$gate eq ""} { error "floorplan: $name has no driver" }
        foreach term [$gate getITerms] {
            set net [$term getNet]
            if {![$term isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            if {[mask_source $net 3]} { dict lappend inputs $net "[$gate getName]/[[$term getMTerm] getName]" }
        }
    }
    return $inputs
}

# True where a net comes from job control's mask registers through at most
# the given number of single-input gates
proc mask_source {net depth} {
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} continue
        set driver [$term getInst]
        if {[string match {u_jobctl.col_mask_q*} [string map {\\ {}} [$driver getName]]]} { return 1 }
        set inputs {}
        foreach other [$driver getITerms] {
            if {[$other isInputSignal] && [$other getNet] ne "NULL"} { lappend inputs $other }
        }
        if {$depth > 0 && [llength $inputs] == 1} { return [mask_source [[lindex $inputs 0] getNet] [expr {$depth - 1}]] }
    }
    return 0
}

set east_channel  [um [[[$block findInst u_tile2] getBBox] yMax]]
set front_channel $band_low
set south_band    0.0
set chain_channel [expr {[lindex $west_y 1] - $channel}]
set fifo_channel  [expr {[lindex $west_y 2] - $channel}]
set upper_channel [expr {[lindex $west_y 3] - $channel}]
set tile3_x       [um [[[$block findInst u_tile3] getBBox] xMin]]
set near_mouth    [list [expr {$tile_width - 2.0}] [expr {$tile_width - 40.0}]]
set far_mouth     [list [expr {$tile_width - 44.0}] [expr {$tile_width - 100.0}]]

hop_set south  [shared_inputs {0 2}]               [list [expr {$tile3_x + 4.0}] [expr {$tile3_x + 76.0}]] \
    $front_channel 0 $east_channel 0
set masks [mask_inputs {0 1 2 3}]
if {[dict size $masks] != 32} { error "floorplan: [dict size $masks] column mask inputs of tiles 0 to 3, not 32" }
hop_set mask   $masks [list [expr {$tile3_x + 56.0}] [expr {$tile3_x + 100.0}]] $front_channel 1 $east_channel 1
hop_set tile5  [crossing_inputs stage3 chain45]    $near_mouth $upper_channel 0 $fifo_channel 0
hop_set lower  [crossing_inputs chain02 chain13]   $near_mouth $south_band 0 $chain_channel 3
hop_set result [crossing_inputs chain13 fifo_low]  $near_mouth $chain_channel 0 $fifo_channel 1
hop_set merge  [crossing_inputs chain45hi fifo_high] $far_mouth $upper_channel 2 $chain_channel 1 \
    $fifo_channel 0
set outputs {}
foreach net [output_nets fifo_high] { dict set outputs $net {} }
hop_set output $outputs                            $far_mouth  $chain_channel 2 $fifo_channel 1

set unplaced [lmap term [$block getBTerms] {
    if {[$term getFirstPinPlacementStatus] ne "NONE"} continue
    $term getName
}]
if {[llength $unplaced]} { error "floorplan: ports without a pin: $unplaced" }

save_stage
