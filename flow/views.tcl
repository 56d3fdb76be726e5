# ============================================================================
# views.tcl : abstract and timing view of the final database, one corner
# ============================================================================

set corner $::env(XCC_VIEW_CORNER)
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

set ::clock_tree_built 1
set ::timing_view 1
read_sdc constraints/xcc_func.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# The model carries the block's own latency, not the source's.
set_clock_latency -source 0 [all_clocks]

write_timing_model -scene $corner $::env(XCC_VIEWS)/xcc_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(XCC_VIEWS)/xcc.lef
}
