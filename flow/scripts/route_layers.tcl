# Global-route layer adjustments
# The flat 0.3 that placement reads (layers.tcl) put 88% of the wire of the exploration run on
# Metal2 and Metal3, which made the first detailed-routing passes slow. Global routing keeps more
# of Metal2 free for pin access and moves long wires up to Metal4 and Metal5. Set only here, so
# that placement does not inflate cells for the lower capacity.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
