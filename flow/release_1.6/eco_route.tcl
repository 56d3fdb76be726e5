# ============================================================================
# eco_route.tcl : ECO step 3, global and detailed route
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
# Global route
# ============================================================================

# The wires of every changed net go, and then every net is routed again with
# the base's layer settings. The ECO moves some 330 cells under the base's
# routes, whose guides then overflow their gcells by 15 tracks, and a session
# that reroutes only the changed nets left 2 tracks over on M2 beside the
# north macro row (run 057).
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

source [file join [file dirname [info script]] fastroute.tcl]
set report $::env(REPORTS_DIR)/eco_congestion.rpt
global_route -congestion_iterations 100 -verbose -congestion_report_file $report
utl::info FLW 962 "eco_route: [llength $nets] nets routed again"

# Neighbours of an overflow
# The router keeps the wires of every unchanged net, so a gcell edge that the
# changed nets fill past capacity stays over. The routed signal nets whose
# guides cross such an edge, or the gcells beside it, lose their wires and are
# routed again with the changed ones, once. Clock nets keep theirs. The
# table that route_overflow prints then judges the result, because a route
# without overflow leaves the report's earlier markers in place.
set handle [open $report]
set text [read $handle]
close $handle
set micron [$block getDbUnitsPerMicron]
set boxes {}
foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $text] {
    set margin [expr {$x1 - $x0}]
    lappend boxes [list [expr {round(($x0 - $margin) * $micron)}] [expr {round(($y0 - $margin) * $micron)}] \
                        [expr {round(($x1 + $margin) * $micron)}] [expr {round(($y1 + $margin) * $micron)}]]
}

set ripped 0
foreach net [$block getNets] {
    if {[llength $boxes] == 0 || [$net getWire] eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set near 0
    foreach guide [$net getGuides] {
        set rect [$guide getBox]
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {[$rect xMax] >= $x0 && [$rect xMin] <= $x1 && [$rect yMax] >= $y0 && [$rect yMin] <= $y1} {
                set near 1
            }
        }
    }
    set clock 0
    foreach iterm [$net getITerms] {
        if {[$iterm getSigType] eq "CLOCK"} {
            set clock 1
        }
    }
    if {$near && !$clock} {
        odb::dbWire_destroy [$net getWire]
        incr ripped
    }
}
utl::info FLW 963 "eco_route: [llength $boxes] gcell edges over, $ripped nets beside them routed again"
if {$ripped > 0} {
    global_route -congestion_iterations 100 -verbose -congestion_report_file $report
}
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
