# ==============================================================================
# fastroute.tcl - top global routing layers and track reserve
# ==============================================================================

# The head beats of the channels run along the south strip to all four
# columns. With the platform's reserve of 25% on every layer, some 8,900 gcell
# edges there stayed over the reduced capacity, though none was short of real
# tracks. M6 and M7 carry only the supply straps and cross the banks, so they
# keep a reserve of their own, below that of M2 to M5.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M5 $::env(ROUTING_RESERVE)
set_global_routing_layer_adjustment M6-$::env(MAX_ROUTING_LAYER) $::env(UPPER_ROUTING_RESERVE)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
