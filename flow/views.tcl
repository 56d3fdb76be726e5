# ============================================================================
# views.tcl : abstract and timing view of a final database, one corner
# ============================================================================

# Corner SS, TT or FF, and the flow's library list for it
set corner $::env(XCC_VIEW_CORNER)
set libraries [dict get {SS SLOW_LIB_FILES TT TYP_LIB_FILES FF FAST_LIB_FILES} $corner]

define_corners $corner
foreach lib $::env($libraries) {
    read_liberty -corner $corner $lib
}
read_db $::env(XCC_VIEW_ODB)

set ::clock_tree_built 1
set ::timing_view 1
read_sdc $::env(XCC_VIEW_SDC)
read_spef $::env(XCC_VIEW_SPEF)
set_propagated_clock [all_clocks]

# The model carries the block's own latency, not the source's.
set_clock_latency -source 0 [all_clocks]

write_timing_model -scene $corner $::env(XCC_VIEWS)/xcc_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $::env(XCC_VIEWS)/xcc.lef
}
