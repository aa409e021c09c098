# ==============================================================================
# extract.tcl  -  parasitics of a routed cluster DEF, open tools
# ==============================================================================

foreach lib $::env(LIB_FILES) { read_liberty $lib }
foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(EXTRACT_DEF)

# The platform's figures give the cuts their resistance.
source $::env(PLATFORM_DIR)/setRC.tcl
foreach layer {V1 V4 V6} { puts "extract: $layer [[[ord::get_db_tech] findLayer $layer] getResistance] ohm a cut" }

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
