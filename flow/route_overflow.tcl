# ============================================================================
# route_overflow.tcl : congestion of the global route handed to detailing
# ============================================================================

# The stage's repairs route their own new nets as they go, so the incremental
# session after hold repair finds no net to route and reports no final
# figure, and its congestion report keeps the first route's marker. An empty
# session closed with -verbose prints the congestion table of the routes that
# detailed routing will follow, and changes none of them (run 036).
puts "route_overflow: congestion of the global route that detailed routing follows"
global_route -start_incremental
global_route -end_incremental -verbose -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt
puts "route_overflow: end"
