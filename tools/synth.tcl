# ==============================================================================
# synth.tcl  -  synthesis of one level to a flat netlist
# ==============================================================================

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq "" && $name ni {SYNTH_BLACKBOXES SYNTH_INCLUDE SYNTH_CLOCK_GATE}} {
        error "synth.tcl: $name is not set"
    }
    return $default
}

set top    [setting SYNTH_TOP]
set output [setting SYNTH_OUT]
file mkdir $output
set_thread_count [setting THREADS 4]

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# Standard cells come first because the first library sets the units; macro
# and black-box views follow.
foreach lib [setting SYNTH_LIBS] { read_liberty $lib }
foreach lef [setting SYNTH_LEFS] { read_lef $lef }
set_dont_use [setting SYNTH_DONT_USE]
set_tie_cells -low [setting SYNTH_TIE_LOW] -high [setting SYNTH_TIE_HIGH]

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------
set rtl_options [list -top $top]
foreach dir [setting SYNTH_INCLUDE] { lappend rtl_options -include $dir }
foreach box [setting SYNTH_BLACKBOXES] { lappend rtl_options -blackbox $box }
read_rtl {*}$rtl_options {*}[setting SYNTH_RTL]

# Registers keep their source names and polarity so that the RTL check and the
# equivalence checker can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ------------------------------------------------------------------------------
# Constraints and build
# ------------------------------------------------------------------------------
read_sdc -read_dir [setting SYNTH_SDC_DIR] [setting SYNTH_SDC]

# Port budgets count from the registers' mean clock arrival, so the estimate
# leaves the clock tree's latency out of port paths.
set_layout_estimate -figures {latency 0}

set clock_gate [setting SYNTH_CLOCK_GATE]
if {$clock_gate ne ""} {
    set_clock_gating -cells $clock_gate -min_bits [setting SYNTH_CLOCK_GATE_BITS 8]
}

synthesize -effort [setting SYNTH_EFFORT medium] -stages $output/stages

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------
report_results > $output/results.txt
report_cell_usage > $output/cells.txt
report_checks -path_count 20 > $output/paths.txt
report_estimate > $output/estimate.txt
write_register_record $output/registers.txt
write_netlist $output/$top.v
