# ============================================================================
# check_floorplan.tcl : placed design against the floorplan and scan targets
# ============================================================================

set misses 0

proc verdict {good target detail} {
    if {$good} {
        puts "ok    $target: $detail"
    } else {
        puts "MISS  $target: $detail"
        incr ::misses
    }
}

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(XCC_PLACED_DEF)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_width   [expr {[$die dx] / $dbu}]
set die_height  [expr {[$die dy] / $dbu}]
set core_area   [expr {[$core dx] / $dbu * [$core dy] / $dbu}]

proc area_of {master} {
    expr {[$master getWidth] / $::dbu * [$master getHeight] / $::dbu}
}

# ============================================================================
# Outline and starting utilization
# ============================================================================

set aspect [expr {$die_height / $die_width}]
verdict [expr {abs($aspect - 1.5) <= 0.01}] "aspect" \
    [format "die %.3f x %.3f um, height over width %.4f (3:2 within 1%%)" $die_width $die_height $aspect]

# cells after synthesis and scan swap, taps left out
set cell_area  0.0
set macro_area 0.0
set in_components 0
set floorplan [open $::env(XCC_FLOORPLAN_DEF)]
while {[gets $floorplan line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
        set in_components 1
    } elseif {[string match "END COMPONENTS*" $line]} {
        break
    } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> name]} {
        set master [$db findMaster $name]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + [area_of $master]}]
        } elseif {![string match TAPCELL* $name]} {
            set cell_area [expr {$cell_area + [area_of $master]}]
        }
    }
}
close $floorplan
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
verdict [expr {abs($utilization - 54.0) <= 1.0}] "starting utilization" \
    [format "%.2f%% (cells %.1f, macros %.1f, core %.1f um2; 54%% within a point)" \
         $utilization $cell_area $macro_area $core_area]

# ============================================================================
# Macros: keep-outs and pin edges
# ============================================================================

# edge of a macro's signal pins, as placed
proc pin_edge {inst} {
    set box [$inst getBBox]
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [$iterm getBBox]
        set x [expr {$x + [$pin xCenter]}]
        set y [expr {$y + [$pin yCenter]}]
        incr count
    }
    set x [expr {$x / $count}]
    set y [expr {$y / $count}]
    set gaps [list west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
                  south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
    return [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc corners {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set regfiles {}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
            lappend regfiles $inst
        }
    }
}
set regfile_centre 0.0
foreach inst $regfiles {
    set regfile_centre [expr {$regfile_centre + [[$inst getBBox] xCenter] / double([llength $regfiles])}]
}

set wrong_edges {}
set crowded {}
set halo [expr {round(2.0 * $dbu)}]
foreach inst $macros {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {$master eq "fakeregfile_128x64"} {
        set wanted [expr {[$box xCenter] < $regfile_centre ? "east" : "west"}]
    } else {
        set wanted west
    }
    set edge [pin_edge $inst]
    if {$edge ne $wanted} {
        lappend wrong_edges "[$inst getName] ($edge, not $wanted)"
    }

    # no row within 2 um
    set keep_out [list [expr {[$box xMin] - $halo + 1}] [expr {[$box yMin] - $halo + 1}] \
                      [expr {[$box xMax] + $halo - 1}] [expr {[$box yMax] + $halo - 1}]]
    foreach row [$block getRows] {
        if {[overlaps $keep_out [corners [$row getBBox]]]} {
            lappend crowded "row [$row getName] at [$inst getName]"
            break
        }
    }
}
verdict [expr {[llength $macros] == 13 && [llength $wrong_edges] == 0}] "macro orientation" \
    [expr {[llength $wrong_edges] ? "pins turned away from the logic: [join $wrong_edges {, }]" \
               : "[llength $macros] macros, pin edges facing the logic"}]
verdict [expr {[llength $crowded] == 0}] "keep-outs" \
    [expr {[llength $crowded] ? [join [lrange $crowded 0 4] {, }] : "no row within 2 um of any macro"}]

# ============================================================================
# Pins
# ============================================================================

# edge of a port, and its place along it
proc pin_place {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {[$box xCenter] / $::dbu}]
    set y [expr {[$box yCenter] / $::dbu}]
    if {$x < 1.0} {
        return [list west [expr {$y / $::die_height}]]
    } elseif {$x > $::die_width - 1.0} {
        return [list east [expr {$y / $::die_height}]]
    } elseif {$y < 1.0} {
        return [list south [expr {$x / $::die_width}]]
    } else {
        return [list north [expr {$x / $::die_width}]]
    }
}

set misplaced {}
set upper_east {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    lassign [pin_place $bterm] edge share
    switch -glob $name {
        rx*      { set good [expr {$edge eq "west"}] }
        tx*      { set good [expr {$edge eq "east" && $share < 2.0 / 3.0}] }
        dma_*    { set good [expr {$edge eq "north" && $share > 0.5}] }
        core_clk - ring_clk - core_rst_n - ring_rst_n {
            set good [expr {$edge eq "south" && abs($share - 0.5) < 0.05}]
        }
        abt_* - ring_* - scan_* { set good [expr {$edge eq "south"}] }
        default  { set good 0 }
    }
    if {!$good} {
        lappend misplaced [format "%s (%s at %.2f)" $name $edge $share]
    }
    if {$edge eq "east" && $share > 2.0 / 3.0} {
        lappend upper_east $name
    }
}
verdict [expr {[llength $misplaced] == 0}] "pin sides" \
    [expr {[llength $misplaced] ? "off their edge: [join [lrange $misplaced 0 9] {, }]" \
               : "rx west, tx east lower two thirds, dma north east half, the rest south"}]

# The upper third of the east edge is kept for the ECO: no pin, and no supply
# metal on M4 or M6 between the core and the die edge.
set supply_there 0
set strip [list [$core xMax] [expr {round([$die yMax] * 2.0 / 3.0)}] [$die xMax] [$die yMax]]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ni {M4 M6}} {
                continue
            }
            if {[overlaps $strip [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]]} {
                incr supply_there
            }
        }
    }
}
verdict [expr {[llength $upper_east] == 0 && $supply_there == 0}] "east upper third" \
    "[llength $upper_east] pins, $supply_there supply shapes on M4 or M6"

# ============================================================================
# Scan chains
# ============================================================================

proc is_repeater {inst} {
    return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

# scan pins and output ports behind repeaters
proc reached {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {$net eq "NULL"} {
            continue
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_repeater $inst]} {
                lappend nets [[$inst getFirstOutput] getNet]
            } elseif {[string match SDFH* [[$inst getMaster] getName]]} {
                lappend found [list [[$iterm getMTerm] getName] $inst]
            } elseif {[string match ICG* [[$inst getMaster] getName]]} {
                lappend found [list gate_[[$iterm getMTerm] getName] $inst]
            }
        }
    }
    return $found
}

proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set source [$driver getInst]
        if {[string match ICG* [[$source getMaster] getName]]} {
            set net [[$source findITerm CLK] getNet]
        } elseif {[is_repeater $source]} {
            set net [[$source getFirstInput] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Spare flops are left out: they are on no chain until an ECO uses them.
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        if {[string match spare_* [$inst getName]]} {
            incr spare_flops
        } else {
            incr scan_flops
        }
    }
}

set chain_faults {}
set lengths {}
set stitched 0
for {set index 0} {$index < 16} {incr index} {
    set wanted [expr {$index < 15 ? "core_clk" : "ring_clk"}]
    set bterm [$block findBTerm "scan_in\[$index\]"]
    set next [lsearch -all -inline -index 0 [reached [$bterm getNet]] SI]
    set length 0
    set last ""
    while {[llength $next] == 1} {
        set inst [lindex $next 0 1]
        incr length
        if {[clock_source $inst] ne $wanted} {
            lappend chain_faults "chain $index mixes in [$inst getName] ([clock_source $inst])"
            break
        }
        set after [reached [[$inst findITerm QN] getNet]]
        set last $inst
        set next [lsearch -all -inline -index 0 $after SI]
        if {[llength $next] == 0} {
            if {[lsearch -exact $after [list port "scan_out\[$index\]"]] < 0} {
                lappend chain_faults "chain $index does not end at scan_out\[$index\]"
            }
        }
        if {$length > $scan_flops} {
            lappend chain_faults "chain $index loops"
            break
        }
    }
    if {[llength $next] > 1} {
        lappend chain_faults "chain $index forks after $length flops"
    }
    if {$last ne "" && [string match *first_stage* [$last getName]]} {
        lappend chain_faults "chain $index ends on the synchronizer stage [$last getName]"
    }
    lappend lengths $length
    incr stitched $length
}
set core_lengths [lrange $lengths 0 14]
set shortest [tcl::mathfunc::min {*}$core_lengths]
set longest  [tcl::mathfunc::max {*}$core_lengths]
verdict [expr {[llength $chain_faults] == 0 && $stitched == $scan_flops}] "scan chains" \
    [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 4] {, }] \
               : "15 core chains and one ring chain, scan_in to scan_out, one clock each, $stitched of $scan_flops flops ($spare_flops spare flops left out)"}]
verdict [expr {$shortest >= 750 && $longest <= 1250 && [lindex $lengths 15] > 0}] "chain lengths" \
    "core chains $shortest to $longest flops (about 1,000: 750 to 1,250), ring chain [lindex $lengths 15]"

# scan_en tree
set scan_enable_net [[$block findBTerm scan_en] getNet]
set port_loads [$scan_enable_net getITermCount]
set enables 0
set gate_enables 0
foreach item [reached $scan_enable_net] {
    switch [lindex $item 0] {
        SE      { incr enables }
        gate_SE { incr gate_enables }
    }
}
set gates 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        incr gates
    }
}
verdict [expr {$port_loads <= 32 && $enables == $scan_flops && $gate_enables == $gates}] "scan_en tree" \
    "$port_loads loads at the port, $enables of $scan_flops scan enables and $gate_enables of $gates clock gate test enables behind it"

# ============================================================================
# Routing layers and thresholds
# ============================================================================

set high_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > 7} {
                lappend high_pins [$bterm getName]
            }
        }
    }
}
verdict [expr {$::env(MAX_ROUTING_LAYER) eq "M7" && [llength $high_pins] == 0}] "routing layers" \
    "signals up to $::env(MAX_ROUTING_LAYER), [llength $high_pins] pins above M7"

# ============================================================================
# Spare cells
# ============================================================================

# Clusters of 16 cells each: tied inputs, open outputs, fixed places, no
# clock and no chain.
set spares {}
set spare_faults {}
set clusters {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
        continue
    }
    lappend spares $inst
    set cluster [join [lrange [split $name _] 0 1] _]
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
        lappend spare_faults "$name is [$inst getPlacementStatus]"
    }
    if {[string match TIELO* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        dict set clusters $cluster [list [$box xCenter] [$box yCenter]]
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal]} {
            if {$net eq "NULL" || [$net getName] ne "${cluster}_low"} {
                lappend spare_faults "$name/$pin is not on ${cluster}_low"
            }
        } elseif {[string match TIELO* [[$inst getMaster] getName]]} {
            if {$net eq "NULL" || [$net getName] ne "${cluster}_low"} {
                lappend spare_faults "$name/$pin does not drive ${cluster}_low"
            }
        } elseif {$net ne "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
            lappend spare_faults "$name/$pin drives [$net getName]"
        }
    }
}

# distance from each row, sampled every micron, to the nearest cluster
set farthest 0.0
set farthest_at ""
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yCenter]
    for {set x [$box xMin]} {$x <= [$box xMax]} {incr x [expr {int($dbu)}]} {
        set nearest 1e9
        dict for {cluster centre} $clusters {
            lassign $centre cx cy
            set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy) / $dbu)}]
        }
        if {$nearest > $farthest} {
            set farthest $nearest
            set farthest_at [format "(%.1f, %.1f)" [expr {$x / $dbu}] [expr {$y / $dbu}]]
        }
    }
}
verdict [expr {[llength $spares] == 640 && [dict size $clusters] == 40 && [llength $spare_faults] == 0}] \
    "spare cells" [expr {[llength $spare_faults] ? [join [lrange $spare_faults 0 4] {, }] \
                             : "[llength $spares] cells in [dict size $clusters] clusters, fixed, inputs tied low, outputs open"}]
verdict [expr {$farthest <= 30.0}] "spare reach" \
    [format "every row within %.1f um of a cluster (at most 30), farthest at %s" $farthest $farthest_at]

set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* $name]} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt
    }
}
set share [expr {100.0 * $slvt / $cells}]
verdict [expr {$share <= 28.0}] "SLVT share" [format "%.1f%% of %d cells (at most 28%%)" $share $cells]

if {$misses > 0} {
    puts "check_floorplan: $misses misses"
    exit 1
}
puts "check_floorplan: all targets met"
