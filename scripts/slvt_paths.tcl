# ============================================================================
# slvt_paths.tcl : worst setup path through each SLVT cell at SS
# ============================================================================

# One line for each SLVT cell of the database, or for each name in
# XCC_NAMES: name, cell, worst setup slack through its output (ps), and the
# register or port at each end of that path. Wires come from XCC_SPEF where
# it is given, else from the placement. XCC_IDEAL_CLOCKS times a database
# from before the clock tree, with ideal clocks.
foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
read_db $::env(XCC_ODB)
if {[info exists ::env(XCC_IDEAL_CLOCKS)]} {
    read_sdc $::env(XCC_SDC)
} else {
    set ::clock_tree_built 1
    read_sdc $::env(XCC_SDC)
    set_propagated_clock [all_clocks]
}
if {[info exists ::env(XCC_SPEF)]} {
    read_spef $::env(XCC_SPEF)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}

# ============================================================================
# Cells
# ============================================================================

set block [ord::get_db_block]
set insts {}
if {[info exists ::env(XCC_NAMES)]} {
    set handle [open $::env(XCC_NAMES)]
    foreach name [split [string trim [read $handle]] "\n"] {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            lappend insts $inst
        }
    }
    close $handle
} else {
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match *_ASAP7_75t_SL $master] && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
            lappend insts $inst
        }
    }
}

# ============================================================================
# Worst path through each output
# ============================================================================

set out [open $::env(XCC_OUT) w]
foreach inst $insts {
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output [$inst getName]/[[$iterm getMTerm] getName]
            break
        }
    }
    set slack ""
    set startpoint ""
    set endpoint ""
    if {$output ne ""} {
        set paths [find_timing_paths -through [get_pins $output] -path_delay max -group_path_count 1]
        if {[llength $paths] > 0} {
            set path [lindex $paths 0]
            set slack [format %.1f [expr {[$path slack] * 1e12}]]
            set endpoint [get_full_name [$path pin]]

            # The pins run from the end back through the launching clock
            # tree, so the last register clock pin seen is the start.
            set pins [[$path path] pins]
            set startpoint [get_full_name [lindex $pins end]]
            foreach pin $pins {
                if {[get_property $pin is_register_clock]} {
                    set startpoint [get_full_name $pin]
                }
            }
        }
    }
    puts $out [join [list [$inst getName] [[$inst getMaster] getName] $slack $startpoint $endpoint] "\t"]
}
close $out
utl::info FLW 970 "slvt_paths: [llength $insts] cells written to $::env(XCC_OUT)"
