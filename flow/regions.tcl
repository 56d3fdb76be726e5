# ============================================================================
# regions.tcl : placement regions for the dma_ and rx flops
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

proc is_flop {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
    return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

# flops at a port, through repeaters alone
proc flops_at_port {bterm} {
    set found {}
    set nets [list [$bterm getNet]]
    set direction [$bterm getIoType]
    while {[llength $nets] > 0} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin  [[$iterm getMTerm] getName]
            set input [$iterm isInputSignal]
            if {$direction eq "INPUT" && $input} {
                if {[is_flop $inst] && $pin eq "D"} {
                    lappend found $inst
                } elseif {[is_repeater $inst]} {
                    lappend nets [[$inst getFirstOutput] getNet]
                }
            } elseif {$direction eq "OUTPUT" && [$iterm isOutputSignal]} {
                if {[is_flop $inst]} {
                    lappend found $inst
                } elseif {[is_repeater $inst]} {
                    foreach other [$inst getITerms] {
                        if {[$other isInputSignal]} {
                            lappend nets [$other getNet]
                        }
                    }
                }
            }
        }
    }
    return $found
}

# Members stay inside the boxes. The placer and the legalizer also keep
# every other cell out of them, so the boxes are held to bands that the
# members fill.
proc make_region {name boxes members} {
    set block  [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        odb::dbBox_create $region {*}$box
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst [lsort -unique $members] {
        $group addInst $inst
    }
    utl::info FLW 921 "regions: $name holds [llength [lsort -unique $members]] flops"
}

# ============================================================================
# North-east: dma_ flops
# ============================================================================

# Under the dma_ pins and beside the free upper third of the east edge, so
# that the ECO move of those pins stays short. The miss buffer's own 5,447
# flops are left to the placer: fenced in here with them, they asked for
# 120,000 more tracks than global routing had. The region is an L of two
# 16 um bands, along the north edge's east half and the east edge's upper
# third. As one box over the whole north-east it held the members along its
# rim and kept 14% of the core empty, which drove up the density and the
# traffic over the macros elsewhere. At 8 um the bands were full and
# crowded the routes to the dma_ pins (run 010). The north band starts at
# the east regfile column's row halo, not at the middle of the die: the
# members drawn west piled up at a west end in the middle and ran M2 one
# track over there, in the base of run 065 and the ECO of run 057.

set top_of_directory [$core yMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_2048x39"} {
        set top_of_directory [expr {max($top_of_directory, [[$inst getBBox] yMax])}]
    }
}
set band [expr {16 * $dbu}]
set east_column 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64" && [$box xMax] < [$die xMax] / 2} {
        set east_column [expr {max($east_column, [$box xMax])}]
    }
}
set north_west [expr {$east_column + 3 * $dbu}]
set north_band [list $north_west [expr {[$core yMax] - $band}] [$core xMax] [$core yMax]]
set east_band  [list [expr {[$core xMax] - $band}] [expr {$top_of_directory + 2 * $dbu}] \
                     [$core xMax] [expr {[$core yMax] - $band}]]

set members {}
foreach bterm [$block getBTerms] {
    if {[string match dma_* [$bterm getName]]} {
        lappend members {*}[flops_at_port $bterm]
    }
}
make_region north_east [list $north_band $east_band] $members

# ============================================================================
# West edge: rx input flops
# ============================================================================

set west_edge [list [$core xMin] [$core yMin] [expr {[$core xMin] + 8 * $dbu}] [$core yMax]]

set members {}
foreach bterm [$block getBTerms] {
    if {[string match rx*_req_* [$bterm getName]] && [$bterm getIoType] eq "INPUT"} {
        lappend members {*}[flops_at_port $bterm]
    }
}
make_region west_edge [list $west_edge] $members
