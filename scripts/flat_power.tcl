# ==============================================================================
# flat_power.tcl  -  power of one testbench run across the hierarchy
# ==============================================================================

source [file dirname [info script]]/flat_load.tcl

set corner [lindex $corners 0]
set test   $::env(POWER_TEST)

# Port delays play no part in power, so the constraints are read with ideal
# clocks behind the trees as well: only the clocks, loads and drivers count.
set ::clock_tree_built 0
read_sdc $::env(FLAT_SDC)
if {$::env(FLAT_CLOCKS) eq "propagated"} { set_propagated_clock [all_clocks] }
read_parasitics

# ------------------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------------------
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation -report_unannotated > $output/$test.unannotated.txt

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
# Standard-cell power is the total without the memories (macros) and pads.
report_power -scene $corner -digits 6 > $output/$test.power_report.txt
report_power -scene $corner -digits 9 -format json > $output/$test.power.json
