# ------------------------------------------------------------------
# fastroute.tcl   Global routing layers and adjustments
# ------------------------------------------------------------------
# Metal2 carries most pin access and the SRAM pins, so it is derated
# hardest.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.30
set_global_routing_layer_adjustment Metal3 0.20
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
