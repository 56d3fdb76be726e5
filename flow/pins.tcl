# ============================================================================
# pins.tcl : pin placement of xcc by interface and edge
# ============================================================================

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set ::die_width  [expr {[$die xMax] / double($dbu)}]
set ::die_height [expr {[$die yMax] / double($dbu)}]

# ports by pattern, in bit order
proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return [lsort -dictionary $names]
}

# even spread over one edge from and to (um), layers in turn
proc place_along {names edge layers from to} {
    set step     [expr {($to - $from) / double([llength $names])}]
    set position [expr {$from + $step / 2.0}]
    set turn 0
    foreach name $names {
        switch $edge {
            west  { set location [list 0.0 $position] }
            east  { set location [list $::die_width $position] }
            south { set location [list $position 0.0] }
            north { set location [list $position $::die_height] }
        }
        set layer [lindex $layers [expr {$turn % [llength $layers]}]]
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
        incr turn
    }
}

# ============================================================================
# West: receive ports
# ============================================================================

set middle [expr {$::die_height / 2.0}]
place_along [ports_matching {rx0_*}] west M4 4.0 [expr {$middle - 1.0}]
place_along [ports_matching {rx1_*}] west M4 [expr {$middle + 1.0}] [expr {$::die_height - 4.0}]

# ============================================================================
# East, lower two thirds: transmit ports
# ============================================================================

# M6 passes over the directory SRAMs, which block M1 to M4 along this edge.
# The upper third stays free for the DMA bus of the ECO.
set third [expr {$::die_height / 3.0}]
place_along [ports_matching {tx0_*}] east M6 4.0 [expr {$third - 1.0}]
place_along [ports_matching {tx1_*}] east M6 [expr {$third + 1.0}] [expr {2.0 * $third - 1.0}]

# ============================================================================
# North, east half: DMA bus
# ============================================================================

place_along [ports_matching {dma_*}] north {M5 M7} [expr {$::die_width / 2.0}] [expr {$::die_width - 4.0}]

# ============================================================================
# South: scan, abort queue, ring, clocks and resets
# ============================================================================

# The stretches stay west of the directory SRAMs, with the clocks and resets
# at the centre of the edge.
set width $::die_width
set scan_inputs  [ports_matching {scan_en scan_in*}]
set abort_queue  [ports_matching {abt_*}]
set ring_link    [ports_matching {ring_in_* ring_out_*}]
set clocks       {core_clk core_rst_n ring_rst_n ring_clk}
set scan_outputs [ports_matching {scan_out*}]

place_along $scan_inputs  south M5 [expr {0.03 * $width}] [expr {0.11 * $width}]
place_along $abort_queue  south M5 [expr {0.13 * $width}] [expr {0.32 * $width}]
place_along $ring_link    south M5 [expr {0.33 * $width}] [expr {0.46 * $width}]
place_along $clocks       south M5 [expr {0.48 * $width}] [expr {0.52 * $width}]
place_along $scan_outputs south M5 [expr {0.54 * $width}] [expr {0.61 * $width}]
