# ==============================================================================
# taps.tcl  -  well taps and row end caps
# ==============================================================================

source [file dirname [info script]]/load.tcl

# Taps every 25 um keep each cell well inside the kit's 30 um reach, also in
# the short rows between the accumulator banks.
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -distance 25 -halo_width_x 2.0 -halo_width_y 2.0 -row_min_width 6.0
global_connect

save_stage
