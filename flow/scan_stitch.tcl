# ============================================================================
# scan_stitch.tcl : scan chains of xcc, stitched by location
# ============================================================================

set block [ord::get_db_block]
set core_chains 15
set bands_per_chain 4

# ============================================================================
# First placement
# ============================================================================

# The pins are fixed, so the flow skips its own first placement. This one
# gives the flops a place to order them by.
global_placement -skip_io -density $::env(PLACE_DENSITY)

# ============================================================================
# Flops by clock
# ============================================================================

# clock port, back through gates and repeaters
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst getFirstInput] getNet]
        } else {
            return ""
        }
    }
    return ""
}

set core_flops {}
set ring_flops {}
# Spare flops stay off the chains until an ECO uses them.
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    set source [clock_source [$inst findITerm CLK]]
    lassign [$inst getLocation] x y
    switch $source {
        core_clk { lappend core_flops [list $inst $x $y] }
        ring_clk { lappend ring_flops [list $inst $x $y] }
        default  { utl::error FLW 931 "scan_stitch: [$inst getName] is clocked from '$source'" }
    }
}

# ============================================================================
# Chain order
# ============================================================================

# Chains 0 to 14 take the core_clk flops in horizontal strips of equal count,
# chain 15 the ring_clk flops, so no chain mixes clocks.

# equal runs, the first ones longer by one
proc split_even {flops count} {
    set runs {}
    set total [llength $flops]
    set start 0
    for {set run 0} {$run < $count} {incr run} {
        set length [expr {$total / $count + ($run < $total % $count)}]
        lappend runs [lrange $flops $start [expr {$start + $length - 1}]]
        incr start $length
    }
    return $runs
}

# bands of a strip, west to east and back
proc serpentine {flops bands} {
    set order {}
    set turn 0
    foreach band [split_even [lsort -integer -index 2 $flops] $bands] {
        if {$turn % 2 == 0} {
            lappend order {*}[lsort -integer -increasing -index 1 $band]
        } else {
            lappend order {*}[lsort -integer -decreasing -index 1 $band]
        }
        incr turn
    }
    return $order
}

# A chain must not end on the first stage of a synchronizer, whose output
# would then reach scan_out. Such a flop trades places with the one before.
proc keep_off_end {chain} {
    set last [expr {[llength $chain] - 1}]
    while {$last > 0 && [string match *first_stage* [[lindex $chain $last 0] getName]]} {
        set previous [lindex $chain [expr {$last - 1}]]
        lset chain [expr {$last - 1}] [lindex $chain $last]
        lset chain $last $previous
        incr last -1
    }
    return $chain
}

# Flops behind one clock gate follow each other, in runs that stay within
# 50 um of their first flop, at the place in the serpentine where the run
# lies on average. A scan stage that crosses from one gate's branch to
# another's sees the skew between them: with the chains ordered by location
# alone, 4,058 of 5,588 hold buffers sat on scan inputs (run 020).
set run_span [expr {50 * [$block getDbUnitsPerMicron]}]

proc clock_group {inst} {
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        return [[$driver getInst] getName]
    }
    return ""
}

proc by_clock_group {order span} {
    set runs [dict create]
    set starts [dict create]
    set run_of {}
    set position 0
    foreach flop $order {
        lassign $flop inst x y
        set group [clock_group $inst]
        if {$group eq ""} {
            lappend run_of ""
            incr position
            continue
        }
        if {[dict exists $starts $group]} {
            lassign [dict get $starts $group] run x0 y0
            if {abs($x - $x0) + abs($y - $y0) > $span} {
                set run "$group:$position"
                dict set starts $group [list $run $x $y]
            }
        } else {
            set run "$group:$position"
            dict set starts $group [list $run $x $y]
        }
        dict lappend runs $run $position
        lappend run_of $run
        incr position
    }

    set keyed {}
    set position 0
    foreach flop $order run $run_of {
        if {$run eq ""} {
            set rank $position
        } else {
            set members [dict get $runs $run]
            set rank [expr {double([tcl::mathop::+ {*}$members]) / [llength $members]}]
        }
        lappend keyed [list $rank $run $position $flop]
        incr position
    }
    set grouped {}
    foreach entry [lsort -real -index 0 [lsort -index 1 [lsort -integer -index 2 $keyed]]] {
        lappend grouped [lindex $entry 3]
    }
    return $grouped
}

set chains {}
foreach strip [split_even [lsort -integer -index 2 $core_flops] $core_chains] {
    lappend chains [keep_off_end [by_clock_group [serpentine $strip $bands_per_chain] $run_span]]
}
lappend chains [keep_off_end [by_clock_group [serpentine $ring_flops $bands_per_chain] $run_span]]

# ============================================================================
# Stitching
# ============================================================================

# SDFH has QN alone, so each stage of a chain inverts.

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

set record [open $::env(REPORTS_DIR)/scan_chains.txt w]
set index 0
foreach chain $chains {
    if {[llength $chain] == 0} {
        utl::error FLW 932 "scan_stitch: chain $index is empty"
    }

    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $net
    }
    foreach flop $chain {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $net
        set net [net_of [$inst findITerm QN] "[$inst getName]_scan"]
        puts $record "$index [$inst getName]"
    }

    # scan_out from its tie cell to the last QN
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    if {$tie_net ne "NULL" && [$tie_net getITermCount] == 1 && [$tie_net getBTermCount] == 0} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        if {[string match TIELO* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tie_net
        }
    }
    $scan_out connect $net

    utl::info FLW 933 "scan_stitch: chain $index holds [llength $chain] flops"
    incr index
}
close $record
