# ============================================================================
# route_again.tcl : further detailed-route calls while markers remain
# ============================================================================

# The router can end a call with a few markers left at macro pin edges and
# says that a further call, which starts from its wires, may close them. In
# run 021, 26 markers at the pin edge of the east regfile column cleared in
# one more call of 16 s. Up to three more calls are made; the check after
# routing still fails a route that keeps any.
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt

proc route_markers {report} {
    if {![file exists $report]} {
        return 0
    }
    set handle [open $report]
    set count [regexp -all -line {^violation type} [read $handle]]
    close $handle
    return $count
}

for {set call 1} {$call <= 3} {incr call} {
    set markers [route_markers $drc_report]
    if {$markers == 0} {
        break
    }
    utl::info FLW 961 "route_again: $markers markers left, detailed route call [expr {$call + 1}]"
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
}
utl::info FLW 962 "route_again: [route_markers $drc_report] markers left"
