# ============================================================================
# metal_wire_hooks.tcl : router commands of the metal wiring stage
# ============================================================================

# The router's own per-net layer range. A net that already has wire above
# the range is routed anew whole, so the stage holds only nets that do not.
proc hold_layers {nets bottom top} {
    set_net_routing -layers $bottom-$top $nets
}

# The router's check of the merged wiring, and its check for opens, dead ends,
# rings and joints. Dead ends are the stubs that the stage leaves on purpose.
proc check_wires {report} {
    detailed_route -check_only -output_drc $report
    set faults [check_wiring -verbose]
    utl::info FLW 996 "metal_wire: wiring check $faults faults"
}

# Detailed route in which the wires of the given nets give way last. The
# router moves sound wires to make way for new ones, and in the metal stage
# that moved a via45 of a net beside a new route (run 058).
proc route_keeping {nets bottom top} {
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1 -first_nets $nets
}
