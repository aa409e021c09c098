# ==============================================================================
# tile_layers_m7.mk  -  tile signals routed one layer too high
# ==============================================================================

export SIGNAL_LAYERS = M2-M7
export CLOCK_LAYERS  = M4-M6
