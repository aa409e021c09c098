# ==============================================================================
# cluster_layers.mk  -  cluster routing layers for the floorplan check tests
# ==============================================================================

TOP_SIGNAL   := M7
SIGNAL_LAYERS = M2-$(TOP_SIGNAL)
CLOCK_LAYERS  = M4-$(TOP_SIGNAL)
export SIGNAL_LAYERS CLOCK_LAYERS
