# Global-route capacity for the routing stage

# The placement keeps two thirds of Metal2 for pin access. Routed, the datapath's busiest gcells need a
# little more of it, so we leave the router some more of Metal2 and Metal4 here.
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal4 0.1

# Signals stay below TopMetal2, which carries the supply mesh over the core. Its 10 um stripes ask 5 um of
# space from any line that runs beside them for 50 um or more, a rule that the router does not know. The
# ports need no signal wire on TopMetal2, since each bond pad covers its pad's pin.
set_routing_layers -signal Metal2-TopMetal1
