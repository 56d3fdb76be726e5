# ============================================================================
# export.tcl : DEF and netlist of a stage's database
# ============================================================================

read_db $::env(XCC_ODB)

if {[info exists ::env(XCC_DEF)]} {
    write_def $::env(XCC_DEF)
}

# For the equivalence check the scan outputs come off this copy of the
# netlist, as they come off the reference. Taps have no function.
if {[info exists ::env(XCC_NETLIST)]} {
    if {[info exists ::env(XCC_DROP_SCAN_OUT)]} {
        set block [ord::get_db_block]
        foreach bterm [$block getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                odb::dbBTerm_destroy $bterm
            }
        }
    }
    write_verilog -remove_cells {TAPCELL*} $::env(XCC_NETLIST)
}
