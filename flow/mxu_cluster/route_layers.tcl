# ==============================================================================
# route_layers.tcl  -  global-route capacity of the cluster's layers
# ==============================================================================

# M2 and M3 lose tracks to the cell pins below them and to the vias that reach
# them. On the routed cluster of run 12, wires shorter than a routing cell
# (0.57 um) took at most 10% of M2 and 11% of M3 tracks, in the front band,
# and 2% in the spine. Each keeps about twice the densest share. M4 to M6
# carry only through wires and lose a few tracks to the vias between them.
# M7 runs over the tiles, where nothing below it needs a track, and the
# grid's straps are already blockages, so it keeps its whole capacity.
set_global_routing_layer_adjustment M2    0.2
set_global_routing_layer_adjustment M3    0.2
set_global_routing_layer_adjustment M4-M6 0.1
set_global_routing_layer_adjustment M7    0.0
