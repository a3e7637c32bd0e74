# LAYER ADJUSTMENTS
# The read multiplexers of the burst scheduler sit at the north ends of the
# buffer channels, and their wires cross the macro row there on M6, where
# the macros leave M5 to M7 free of pins and cells. These layers keep 10% of
# their tracks in reserve instead of the 25% that the lower layers keep for
# pin access.
set_global_routing_layer_adjustment M1-M4 0.25
set_global_routing_layer_adjustment M5-$::env(MAX_ROUTING_LAYER) 0.10

set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
