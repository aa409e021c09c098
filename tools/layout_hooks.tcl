# ==============================================================================
# layout_hooks.tcl  -  router-specific settings for the flow scripts
# ==============================================================================

# ------------------------------------------------------------------------------
# Settings by stage
# ------------------------------------------------------------------------------
proc layout_stage_settings {stage} {
    set_effort normal
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Nets of ports under case analysis keep all their loads unless named. A
# margin in percent of each slew limit keeps in hand what the router adds to
# long wires that the estimates read straight.
proc layout_repair_design {{slew_margin 0}} {
    repair_design -case_ports -slew_margin $slew_margin
}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# The tree aims at a slew limit on register clock pins, in the libraries' unit.
proc layout_clock_tree {max_slew} {
    clock_tree_synthesis -max_slew $max_slew
}

# The tree builder spends skew on timing unless it is bounded. It is built
# from the given buffers, with the given cell at its root, and may copy the
# integrated clock gates, so that each copy stands among the registers that
# it drives: a gate whose registers lie apart is then no longer clocked a
# whole subtree before them, which its enable paid for (run 12).
proc layout_clock_tree_bounded {max_slew max_skew buffers root} {
    clock_tree_synthesis -max_slew $max_slew -max_skew $max_skew -buf_list $buffers -root_buf $root \
        -clone_clock_gates
}

# Register pins that the input ports reach through logic alone, and register
# clock pins from which logic alone reaches the output ports
proc layout_port_register_pins {inputs outputs} {
    concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]
}

# Keeps nets on a range of layers through global and detailed routing
proc layout_net_layers {nets layers} {
    set_net_routing -layers $layers $nets
}

# Greatest wire length of nets, in um: the routers route them first and lead
# other nets round a crowded cut instead.
proc layout_net_length {nets length} {
    set_net_routing -max_length $length $nets
}

# Estimates of wire resistance and capacitance from the extraction rules,
# the figures that the extraction of the routed design will use, in place
# of the platform's one figure a layer.
proc layout_estimate_by_rules {rules} {
    set_extraction_rules_file $rules
}

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------
# The kit has no diode, so violations on global routes are bridged in metal.
proc layout_repair_antennas {} {
    repair_antennas -jumper_only
}

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------
# Options that end a detailed route after a wall time in seconds, with the
# violations of that moment left in the design
proc layout_route_time_limit {seconds} {
    list -droute_time_limit $seconds
}

# Rounds of repair on extracted parasitics, each routed in detail and
# extracted again, with bad rounds undone. A round is kept for any gain, since
# the default threshold of gain undid rounds that mended every slew miss and
# hold and took 80 ps of setup (run 11). The rounds leave out the router's own
# cures against crosstalk, which no limit asks for: on the routed cluster they
# took 3,000 buffers and 90 ps of setup (run 10). Their slew repair keeps a
# tenth of each limit in hand, since sign-off read long wires' slews up to 17%
# over this extraction (run 12), and the caller may ask for setup slack in
# hand.
proc layout_routed_repair {rules hold_margin route_args rounds {setup_margin 0}} {
    set_signoff_parts -noise_cures 0
    repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin -all_gains \
        -extract_args [list -ext_model_file $rules] -route_args $route_args \
        -design_args [list -case_ports -slew_margin 10]
}

# Setup repair on a placement that may copy a late register whose loads lie
# far apart, and give each copy the loads near it
proc layout_repair_setup_copies {setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -copy_registers any
}

# Lets nets leave the layer range that layout_net_layers gave them
proc layout_net_layers_free {nets} {
    set_net_routing -reset $nets
}

# ------------------------------------------------------------------------------
# Extraction and checks
# ------------------------------------------------------------------------------
# Extracted parasitics go to the timer directly.
proc layout_extract {rules} {
    extract_parasitics -for_timing -ext_model_file $rules
}

# The router checks a routed design again and writes its violations to file.
proc layout_route_check {file} {
    detailed_route -check_only -output_drc $file
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
proc layout_failing_paths {file} {
    report_failing_paths -format tsv -max_count 200 -file $file
}
