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
# Nets of ports under case analysis keep all their loads unless named.
proc layout_repair_design {} {
    repair_design -case_ports
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
proc layout_failing_paths {file} {
    report_failing_paths -format tsv -max_count 200 -file $file
}
