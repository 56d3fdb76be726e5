# ============================================================================
# eco_pins.tcl : ECO step 1, dma_ pins onto the east edge
# ============================================================================

read_db $::env(XCC_BASE_ODB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# Fill comes back after routing, so legalization sees the free sites.
remove_fillers

# ============================================================================
# Span of the pins
# ============================================================================

# The upper third of the east edge, from 2 um clear of the top of the
# directory SRAMs and their halo to 4 um short of the north-east corner, as
# the base keeps its pins from the corners.
set directory_top 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_2048x39"} {
        set top [expr {[[$inst getBBox] yMax] / double($dbu)}]
        set directory_top [expr {max($directory_top, $top)}]
    }
}
set halo [lindex $::env(MACRO_PLACE_HALO) 1]
set span_bottom [expr {max($die_height * 2.0 / 3.0, $directory_top + $halo + 2.0)}]
set span_top    [expr {$die_height - 4.0}]

# ============================================================================
# Pins
# ============================================================================

# Bit order and the base's sequence of buses are kept: names in dictionary
# order from south to north, so that the end nearest the north-east corner
# in the base stays nearest it. M4 and M6 alternate, the edge's horizontal
# layers below M7.
set names {}
foreach bterm [$block getBTerms] {
    if {[string match dma_* [$bterm getName]]} {
        lappend names [$bterm getName]
    }
}
set names [lsort -dictionary $names]
set step [expr {($span_top - $span_bottom) / double([llength $names])}]
set position [expr {$span_bottom + $step / 2.0}]
set layers {M4 M6}
set turn 0
foreach name $names {
    set layer [lindex $layers [expr {$turn % 2}]]
    place_pin -pin_name $name -layer $layer -location [list $die_width $position] -force_to_die_boundary
    set position [expr {$position + $step}]
    incr turn
}
utl::info FLW 951 [format "eco_pins: %d dma_ pins on the east edge from %.2f to %.2f um" \
    [llength $names] $span_bottom $span_top]

# ============================================================================
# Nets to reroute
# ============================================================================

set changed [open $::env(XCC_ECO_NETS) w]
foreach name $names {
    set net [[$block findBTerm $name] getNet]
    if {$net ne "NULL"} {
        puts $changed [$net getName]
    }
}
close $changed

write_db $::env(XCC_ECO_ODB)
