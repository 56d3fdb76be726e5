# ============================================================================
# metal_route_trial.tcl : a trial route of the metal patch that keeps wires
# ============================================================================
#
# A trial beside the metal revision's route stage (flow/metal_route.tcl),
# not a stage of the flow: it writes only a DEF for the wiring report. It
# differs from the stage in two ways, both with the place-and-route tool's
# own commands:
#   - the changed nets keep their wires, so that the incremental route goes
#     on from what is left of them (the stage destroys them first);
#   - every changed net whose wiring stays at or below XCC_TRIAL_TOP is held
#     to MIN_ROUTING_LAYER..XCC_TRIAL_TOP with set_net_routing. A net with
#     wire above that layer is left free, since the tool routes a held net
#     with wire above its range anew, whole.
# It stops if the check of the wiring finds an open, a dead end or a ring.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(XCC_METAL_IN)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set top   [[$tech findLayer $::env(XCC_TRIAL_TOP)] getRoutingLevel]

set handle [open $::env(XCC_METAL_NETS)]
set names [split [string trim [read $handle]] "\n"]
close $handle

# the highest routing level of a net's wires, 0 for none
proc top_level {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set level 0
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $level} {
            set level [$layer getRoutingLevel]
        }
    }
    return $level
}

set nets {}
set held {}
set free {}
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 993 "metal_route_trial: net $name is gone"
    }
    lappend nets $net
    if {[top_level $net] > $top} {
        lappend free $name
    } else {
        lappend held $net
    }
}
set_net_routing -layers $::env(MIN_ROUTING_LAYER)-$::env(XCC_TRIAL_TOP) $held
utl::info FLW 994 "metal_route_trial: [llength $held] nets held to\
    $::env(MIN_ROUTING_LAYER)-$::env(XCC_TRIAL_TOP); free, with wire above: [join $free { }]"

# The same marking of the changed nets as the stage, without destroying wires
global_route -start_incremental
foreach net $nets {
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
        set inst [$iterm getInst]
        set inst_held [$inst isDoNotTouch]
        set net_held [$net isDoNotTouch]
        $inst setDoNotTouch 0
        $net setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        $net setDoNotTouch $net_held
        $inst setDoNotTouch $inst_held
    }
}
global_route -end_incremental

detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 1

set faults [check_wiring -verbose]
if {$faults != 0} {
    utl::error FLW 995 "metal_route_trial: the wiring check found $faults faults"
}
utl::info FLW 996 "metal_route_trial: wiring check 0 faults"
write_def $::env(XCC_TRIAL_DEF)
