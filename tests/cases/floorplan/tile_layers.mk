# ==============================================================================
# tile_layers.mk  -  tile routing layers for the floorplan check tests
# ==============================================================================

export SIGNAL_LAYERS = M2-M6
export CLOCK_LAYERS  = M4-M6
