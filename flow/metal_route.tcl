# ============================================================================
# metal_route.tcl : reroute of the nets that the metal patch changed
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(XCC_METAL_IN)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]

set handle [open $::env(XCC_METAL_NETS)]
set names [split [string trim [read $handle]] "\n"]
close $handle

# ============================================================================
# Global route of the changed nets
# ============================================================================

# The cells and the fill stay as they are. Each changed net loses its wires
# and is marked for the incremental global route by one pin's reconnection.
set nets {}
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 991 "metal_route: net $name is gone"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend nets $net
}

global_route -start_incremental
foreach net $nets {
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
        set inst [$iterm getInst]
        set held [$inst isDoNotTouch]
        set net_held [$net isDoNotTouch]
        $inst setDoNotTouch 0
        $net setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        $net setDoNotTouch $net_held
        $inst setDoNotTouch $held
    }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/metal_congestion.rpt
utl::info FLW 992 "metal_route: [llength $nets] nets routed again"

# ============================================================================
# Detailed route
# ============================================================================

detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORTS_DIR)/metal_route_drc.rpt -verbose 1

global_connect
check_placement

write_db $::env(XCC_METAL_ODB)
