# ==============================================================================
# grid.tcl  -  tile power grid, M1 rails to M6 supply pins
# ==============================================================================

source [file dirname [info script]]/load.tcl

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
# Rails on M1 and M2 follow the rows, M5 and M6 straps carry them up, and the
# M6 straps are the supply pins that the cluster grid lands on. The tile's
# share of the static drop is 0.3%, and the thin rails take most of it. The
# M5 straps stand at a quarter of the kit's usual 5.4 um pitch, because the
# rows that end beside the memories reach their first strap only through the
# rails, and a cell at such a row end dropped 3.2 mV at 2.7 um.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ------------------------------------------------------------------------------
# Memory grids
# ------------------------------------------------------------------------------
# The memories have their supplies as M4 rails under an M1 to M4 blockage, so
# M5 straps across each macro pick them up and meet the M6 straps above. The
# drop analysis draws a memory's whole current at one point of its rails, so
# these straps are wide and dense: at 0.12 um on a 2.7 um pitch an
# accumulator bank alone dropped 2.9 mV.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram.* fakeregfile.*} -halo 0.5
add_pdn_stripe -grid memories -layer M5 -width 0.216 -spacing 0.072 -pitch 1.35 -offset 0.6
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

# ------------------------------------------------------------------------------
# Memory rail vias
# ------------------------------------------------------------------------------
# The memories' M4 rails are 96 nm tall, and pdngen fills every crossing with
# two cuts in an M4 enclosure of that height. The memories have no layout, so
# in the cluster's GDS each enclosure stands alone, and rule M4.W.3 bars an M4
# height that is an even multiple of 24 nm. Each crossing gets one cut in a
# 72 nm enclosure instead, which lies inside the rail.
set block     [ord::get_db_block]
set tech      [[ord::get_db] getTech]
set rail_rule [$tech findViaGenerateRule M5_M4widePWR0p864]

set rail_via [odb::dbVia_create $block via4_5_216_72]
set params   [$rail_via getViaParams]
$params setBottomLayer      [$tech findLayer M4]
$params setCutLayer         [$tech findLayer V4]
$params setTopLayer         [$tech findLayer M5]
$params setXCutSize         [ord::microns_to_dbu 0.216]
$params setYCutSize         [ord::microns_to_dbu 0.024]
$params setXCutSpacing      [ord::microns_to_dbu 0.034]
$params setYCutSpacing      [ord::microns_to_dbu 0.034]
$params setYBottomEnclosure [ord::microns_to_dbu 0.024]
$params setNumCutRows       1
$params setNumCutCols       1
$rail_via setViaParams $params
$rail_via setViaGenerateRule $rail_rule

set crossings {}
foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] && [$box getBlockVia] ne "NULL"
                && [[$box getBlockVia] getViaGenerateRule] eq $rail_rule} {
                lappend crossings $box
            }
        }
    }
}
if {![llength $crossings]} {
    error "grid: no via onto the memory rails"
}
foreach box $crossings {
    odb::dbSBox_create [$box getSWire] $rail_via [$box xCenter] [$box yCenter] [$box getWireShapeType]
    odb::dbSBox_destroy $box
}
puts "grid: [llength $crossings] memory rail vias of one cut"

check_power_grid -net VDD
check_power_grid -net VSS

save_stage
