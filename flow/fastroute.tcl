# ============================================================================
# fastroute.tcl : routing layers and global-route capacity
# ============================================================================

set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The platform keeps a quarter of every layer for the detailed router. M6
# keeps a fifth: no cell or macro pin lies on it, and over the macros it is
# the only horizontal layer, where run 009 routed clean in detail past the
# quarter.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6    0.20
set_global_routing_layer_adjustment M7    0.25
