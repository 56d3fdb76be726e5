# ============================================================================
# fastroute.tcl : routing layers and global-route capacity
# ============================================================================

set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The platform keeps a quarter of every layer for the detailed router, and
# so do M2 to M5 and M7 here. M6 keeps none. No cell or macro pin lies on
# M6, so no share is needed there for pin access, and the router takes its
# straps and via stacks off the tracks before any share is kept. Over the
# macros M6 is the only horizontal layer below M7, and a strap pair there
# leaves one or two free tracks in a gcell row: with a fifth kept (run 010),
# those edges were counted at one track or none, and ten of them stayed one
# track over. Without the share, global route ends with no overflow and the
# detailed route is clean (run 014).
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6    0.0
set_global_routing_layer_adjustment M7    0.25
