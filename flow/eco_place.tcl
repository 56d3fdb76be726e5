# ============================================================================
# eco_place.tcl : ECO step 2, port buffers and timing repair
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(XCC_ECO_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
source $::env(XCC_ECO_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# Every cell as the base left it, to tell moved, new and resized cells apart
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# ============================================================================
# Port buffers beside the new pins
# ============================================================================

# Each dma_ port has one buffer between its pin and the logic. It moves to
# the core's east edge level with its pin; legalization then takes it to
# the nearest free site. The registers behind it stay where they are. The
# pins now face the north-east region, which the legalizer keeps to its
# members, so the buffers join its group.
proc port_buffer {bterm} {
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[string match BUF* [$master getName]]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc region_group {x y} {
    foreach region [[ord::get_db_block] getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                return [lindex [$region getGroups] 0]
            }
        }
    }
    return NULL
}

set moved {}
foreach bterm [$block getBTerms] {
    if {![string match dma_* [$bterm getName]]} {
        continue
    }
    set buffer [port_buffer $bterm]
    if {$buffer eq "NULL"} {
        utl::warn FLW 952 "eco_place: [$bterm getName] has no port buffer"
        continue
    }
    set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set width [[$buffer getMaster] getWidth]
    set x [expr {[$core xMax] - $width - 2 * $dbu}]
    set y [expr {[$pin_box yCenter] - [[$buffer getMaster] getHeight] / 2}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set group [region_group $x $y]
    if {$group ne "NULL" && [$buffer getGroup] eq "NULL"} {
        $group addInst $buffer
    }
    lappend moved [$buffer getName]
}
utl::info FLW 953 "eco_place: [llength $moved] port buffers moved"

# ============================================================================
# Parasitics
# ============================================================================

# Nets that the ECO leaves alone keep the base's extracted parasitics. The
# nets of the moved pins and buffers are dropped from a copy of the base's
# SPEF, so that they keep the placement estimate.
set touched [open $::env(XCC_ECO_TOUCHED) w]
foreach name $moved {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            puts $touched [$net getName]
        }
    }
}
close $touched
exec python3 [file dirname [file normalize [info script]]]/../scripts/spef_without.py $::env(XCC_BASE_SPEF) $::env(XCC_ECO_SPEF) \
    $::env(XCC_ECO_TOUCHED) >@ stdout

estimate_parasitics -placement
read_spef $::env(XCC_ECO_SPEF)

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1

# ============================================================================
# Repair
# ============================================================================

# Sizing and buffers alone, on the failing paths alone and hold buffers only where hold fails, so that the netlist
# stays the base's apart from sizes and buffers.
repair_design -slew_margin $::env(SLEW_MARGIN)
report_worst_slack -max -digits 1
report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} -digits 1
repair_timing -setup -sequence {size buffer} -few_cells -setup_margin $::env(XCC_ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_missed_only -hold_margin $::env(XCC_ECO_HOLD_MARGIN) -verbose

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# ============================================================================
# Legalization with the base's cells held
# ============================================================================

# New cells inside a region join its group, which the legalizer would
# otherwise push them out of.
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] && [$inst getGroup] eq "NULL"} {
        lassign [$inst getLocation] x y
        set group [region_group $x $y]
        if {$group ne "NULL"} {
            $group addInst $inst
        }
    }
}

# Only the moved, new and resized cells may take new sites. The rest are
# locked for the legalizer and released after it.
set free [dict create]
foreach name $moved {
    dict set free $name 1
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        dict set free $name 1
    } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        dict set free $name 1
    }
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# ============================================================================
# Changes
# ============================================================================

set added 0
set resized 0
set displaced 0
set nets [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        incr added
    } else {
        lassign [dict get $before $name] master x y
        lassign [$inst getLocation] new_x new_y
        if {$master ne [[$inst getMaster] getName]} {
            incr resized
        } elseif {$x == $new_x && $y == $new_y} {
            continue
        }
        if {$x != $new_x || $y != $new_y} {
            incr displaced
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] 1
        }
    }
}
utl::info FLW 954 "eco_place: $added cells added, $displaced moved, $resized resized"

set changed [open $::env(XCC_ECO_NETS) w]
foreach name [dict keys $nets] {
    puts $changed $name
}
close $changed

write_sdc $::env(XCC_ECO_SDC_OUT)
write_db $::env(XCC_ECO_ODB)
