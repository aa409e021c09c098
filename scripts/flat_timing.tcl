# ==============================================================================
# flat_timing.tcl  -  setup and hold of one mode across the hierarchy
# ==============================================================================

source [file dirname [info script]]/flat_load.tcl

set mode   $::env(FLAT_MODE)
set clocks $::env(FLAT_CLOCKS)

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# The port budgets count from the mean clock arrival at the registers. At the
# top the tiles are macros, so only the top's own registers count there.
# Linked flat, the tiles' registers would join them and move the reference by
# the tiles' own insertion delay, so they are hidden from the helper that the
# constraints source while it picks the reference register.
rename ::source ::flat_source
proc ::source {args} {
    set result [uplevel 1 [list ::flat_source {*}$args]]
    if {[file tail [lindex $args end]] eq "sdc.tcl" && [info commands ::clock_arrival::sinks] ne ""
        && [info commands ::clock_arrival::all_sinks] eq ""} {
        rename ::clock_arrival::sinks ::clock_arrival::all_sinks
        proc ::clock_arrival::sinks {clock} {
            rename ::all_registers ::flat_all_registers
            proc ::all_registers {args} {
                lmap pin [uplevel 1 [list ::flat_all_registers {*}$args]] {
                    if {[regexp -all {/} [get_full_name $pin]] != 1} continue
                    set pin
                }
            }
            try {
                ::clock_arrival::all_sinks $clock
            } finally {
                rename ::all_registers {}
                rename ::flat_all_registers ::all_registers
            }
        }
    }
    return $result
}

# Behind the trees the clocks are propagated. A trial on a cluster that has
# no tree yet keeps both levels' clocks ideal, since the top's clock net
# would otherwise be timed as one unbuffered wire to every sink.
switch -- $clocks {
    propagated { set ::clock_tree_built 1 }
    ideal      { set ::clock_tree_built 0 }
    default    { error "flat: FLAT_CLOCKS is '$clocks', not propagated or ideal" }
}
read_sdc $::env(FLAT_SDC)
if {$::clock_tree_built} {
    if {[info commands ::clock_arrival::all_sinks] eq ""} {
        error "flat: the constraints took no port reference from the mean-arrival helper"
    }
    set_propagated_clock [all_clocks]
}
rename ::source {}
rename ::flat_source ::source

# A load that the constraints set is timed right only once the parasitics
# are read again.
read_parasitics

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------
# Setup at the slow corner and hold at the fast one; each worst path names
# its ends.
set setup_corner $::env(FLAT_SETUP_CORNER)
set hold_corner  $::env(FLAT_HOLD_CORNER)

report_checks -path_delay max -scenes $setup_corner -group_path_count 10 -digits 1 \
    -fields {slew capacitance fanout} > $output/setup_paths.txt
report_checks -path_delay min -scenes $hold_corner -group_path_count 10 -digits 1 \
    -fields {slew capacitance fanout} > $output/hold_paths.txt

# Drivers without parasitics include outputs that drive nothing, such as
# the unused carry outputs of full adders, so the count is shown, not judged.
report_parasitic_annotation -report_unannotated > $output/parasitics.txt
set file [open $output/parasitics.txt]
if {![regexp {Found (\d+) unannotated drivers} [read $file] -> unannotated]} {
    error "flat: no count of unannotated drivers in $output/parasitics.txt"
}
close $file

set summary [open $output/summary.txt w]
puts $summary [format "%-30s %s" "mode" $mode]
puts $summary [format "%-30s %s" "clocks" $clocks]
puts $summary [format "%-30s %s" "parasitics" $::env(FLAT_WIRES)]
puts $summary [format "%-30s %s" "unannotated drivers" $unannotated]
foreach {check side corner} [list setup max $setup_corner hold min $hold_corner] {
    set scene [sta::find_scene $corner]
    set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    puts $summary [format "%-30s %.2f ps" "$check $corner WNS" $worst]
    puts $summary [format "%-30s %.2f ps" "$check $corner TNS" $total]
    set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 3 -sort_by_slack]
    foreach path [lrange $paths 0 2] {
        puts $summary [format "%-30s %.2f ps  %s -> %s" "$check $corner path" [get_property $path slack] \
                           [get_full_name [get_property $path startpoint]] \
                           [get_full_name [get_property $path endpoint]]]
    }
}
close $summary
puts [read [open $output/summary.txt]]
