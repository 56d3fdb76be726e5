# ============================================================================
# gate_clones.tcl : clock gate clones for widely spread branches
# ============================================================================

# A gate whose registers spread over more than clone_span (half perimeter)
# is cloned: the registers are split at the median of the longer side until
# each part fits, and each part gets its own gate at its centroid. The free
# tree then reaches every gate near its registers, and no gated branch needs
# repeaters of its own. A part keeps at least clone_least registers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clone_span [expr {50 * $dbu}]
set clone_least 8

proc sink_parts {sinks span least} {
    set xs {}
    set ys {}
    foreach sink $sinks {
        lappend xs [lindex $sink 1]
        lappend ys [lindex $sink 2]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set width  [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {$width + $height <= $span || [llength $sinks] < 2 * $least} {
        return [list $sinks]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [sink_parts [lrange $sorted 0 [expr {$half - 1}]] $span $least] \
                   [sink_parts [lrange $sorted $half end] $span $least]]
}

proc centroid {sinks} {
    set x 0
    set y 0
    foreach sink $sinks {
        incr x [lindex $sink 1]
        incr y [lindex $sink 2]
    }
    set count [llength $sinks]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}

set cloned 0
set clones 0
foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated_net getITerms] {
        if {![$iterm isOutputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend sinks [list $iterm $x $y]
        }
    }
    if {[llength $sinks] == 0} {
        continue
    }
    set parts [sink_parts $sinks $clone_span $clone_least]
    if {[llength $parts] == 1} {
        continue
    }

    $gate setLocation {*}[centroid [lindex $parts 0]]
    set index 0
    foreach part [lrange $parts 1 end] {
        incr index
        set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone$index"]
        set net [odb::dbNet_create $block "[$gated_net getName]_clone$index"]
        $net setSigType CLOCK
        foreach pin {CLK ENA SE} {
            [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        [$clone findITerm GCLK] connect $net
        foreach sink $part {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $net
        }
        $clone setLocation {*}[centroid $part]
        $clone setPlacementStatus PLACED
        incr clones
    }
    incr cloned
}
global_connect
detailed_placement
utl::info FLW 951 "gate_clones: $cloned of [llength $gates] clock gates spread over [expr {$clone_span / $dbu}] um, $clones clones added"
