# ==============================================================================
# taps.tcl  -  well taps and row end caps
# ==============================================================================

source [file dirname [info script]]/load.tcl

# The spine's rows are under 12 um long between two tiles, so the end caps,
# which are taps too, keep every cell there within the kit's reach.
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -distance 25 -halo_width_x 1.0 -halo_width_y 1.0

save_stage
