# ==============================================================================
# cluster_grid.tcl  -  cluster supply straps for the floorplan check tests
# ==============================================================================

define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M8 -width 2.0 -pitch 48.0 -offset 12.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -pitch 48.0 -offset 12.0
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9}
