# ==============================================================================
# cluster_layers_m8.mk  -  cluster signals routed on a power layer
# ==============================================================================

SIGNAL_LAYERS = M2-M8
CLOCK_LAYERS  = M4-M7
