# ==============================================================================
# fastroute.tcl - bank global routing layers and track reserve
# ==============================================================================

# The platform's reserve of 25% left gcell edges of the datapath over their
# capacity, all with free tracks: four without cell padding and one with it.
# A reserve of 20% with the padding removes that overflow, and the detailed
# router still closes.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.20
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
