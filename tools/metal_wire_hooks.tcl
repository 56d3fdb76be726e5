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
