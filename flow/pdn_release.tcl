# ============================================================================
# pdn_release.tcl : M6 obstructions of the grid removed
# ============================================================================

foreach obstruction $::macro_strap_gaps {
    odb::dbObstruction_destroy $obstruction
}
utl::info FLW 931 "pdn_release: [llength $::macro_strap_gaps] M6 strap gaps over the macros"
