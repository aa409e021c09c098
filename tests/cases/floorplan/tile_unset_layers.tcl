# ==============================================================================
# tile_unset_layers.tcl  -  routing layers taken from an unset variable
# ==============================================================================

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock M4-M6
