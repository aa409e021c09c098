# ==============================================================================
# write_spef.tcl  -  parasitics of a layout database as SPEF
# ==============================================================================

foreach lib $::env(SPEF_LIBS) { read_liberty $lib }
read_db $::env(SPEF_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# A routed database is extracted with the kit's rules. A placed one has no
# wires yet, so its nets are estimated from the placement with the wire
# values of the cluster flow, and the file is a trial input only.
if {$::env(SPEF_SOURCE) eq "extract"} {
    extract_parasitics -ext_model_file $::env(SPEF_RULES)
    write_spef $::env(SPEF_OUT)
} elseif {$::env(SPEF_SOURCE) eq "estimate"} {
    set_wire_rc -signal -layers {M4 M5 M6 M7}
    estimate_parasitics -placement -spef_file $::env(SPEF_OUT)
} else {
    error "write_spef: SPEF_SOURCE is '$::env(SPEF_SOURCE)', not extract or estimate"
}
