# ==============================================================================
# route_layers.tcl  -  global-route capacity of the cluster's layers
# ==============================================================================

# M2 and M3 lose tracks to cell pins, rails and the vias that reach them. M4
# to M6 carry only through wires and lose a few tracks to the vias between
# them. M7 runs over the tiles, where nothing below it needs a track, and the
# grid's straps are already blockages, so it keeps its whole capacity.
set_global_routing_layer_adjustment M2    0.3
set_global_routing_layer_adjustment M3    0.2
set_global_routing_layer_adjustment M4-M6 0.1
set_global_routing_layer_adjustment M7    0.0
