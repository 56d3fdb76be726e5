# ============================================================================
# metal_paths.tcl : worst paths through the metal revision's spare cells
# ============================================================================

set corner $::env(XCC_CORNER)
switch $corner {
    SS { set libs $::env(WC_NLDM_LIB_FILES) }
    FF { set libs $::env(BC_NLDM_LIB_FILES) }
    default { error "metal_paths: corner $corner is neither SS nor FF" }
}
foreach lib [concat $libs $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
read_db $::env(XCC_ODB)
set ::clock_tree_built 1
read_sdc $::env(XCC_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(XCC_SPEF)

# every pin of a spare that the patch connected
set pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND} && ![string match spare_*_low [$net getName]]} {
            lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
}
puts "metal_paths: [llength $pins] connected spare pins at $corner"

puts "== setup through the spares, worst 12 endpoints"
report_checks -through $pins -path_delay max -format end -group_path_count 12 -endpoint_path_count 1
puts "== hold through the spares, worst 12 endpoints"
report_checks -through $pins -path_delay min -format end -group_path_count 12 -endpoint_path_count 1
puts "== worst setup path through the spares"
report_checks -through $pins -path_delay max
puts "== worst hold path through the spares"
report_checks -through $pins -path_delay min
