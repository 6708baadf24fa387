# Global routing capacity for the router proper. Metal2 stays light for pin access, and the
# placer never reads these values, so Metal2 can be stricter than in fastroute.tcl. The mouths
# of the row-buffer channels overflowed on Metal3 and Metal5 at 0.5 and 0.15 there, and the
# east mouth of channel B again by one or two tracks at 0.35, 0.15 and 0.1.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.05
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The clock trunk and the upper levels of the trees stay on Metal4 and Metal5, where the
# trunk's wide rule applies. Left free, the router put the trunk legs on Metal2 and Metal3,
# and the merge registers arrived 1 ns later than the tree was built for.
set_routing_layers -clock Metal4-Metal5
