# ============================================================================
# eco_route.tcl : ECO step 3, reroute of the changed nets
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(XCC_ECO_IN)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]

set names {}
foreach file $::env(XCC_ECO_NETS) {
    set handle [open $file]
    lappend names {*}[split [string trim [read $handle]] "\n"]
    close $handle
}
set names [lsort -unique $names]

# ============================================================================
# Global route of the changed nets
# ============================================================================

# The wires of every changed net go. Within an incremental session each of
# these nets is then reconnected at one pin, which marks it for the router
# (port buffers are held against edits, so the hold is lifted for that),
# and the session's end routes exactly those nets over the base's routes.
set nets {}
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::warn FLW 961 "eco_route: net $name is gone"
        continue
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
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        $inst setDoNotTouch $held
    }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
utl::info FLW 962 "eco_route: [llength $nets] nets routed again"
source [file join [file dirname [info script]] route_overflow.tcl]

write_db $::env(XCC_ECO_GRT_ODB)

# ============================================================================
# Detailed route
# ============================================================================

detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1

# ============================================================================
# Fill
# ============================================================================

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(XCC_ECO_ODB)
