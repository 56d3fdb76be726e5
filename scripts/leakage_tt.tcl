# ============================================================================
# leakage_tt.tcl : power report of a final database at TT
# ============================================================================

# Leakage needs no activity, so the default one of the constraints serves.
foreach lib [concat $::env(TYP_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
read_db $::env(XCC_ODB)
read_sdc $::env(XCC_SDC)
report_power -digits 6
