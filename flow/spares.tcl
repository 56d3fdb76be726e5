# ============================================================================
# spares.tcl : spare cell clusters on a fixed grid
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ============================================================================
# Cluster contents and grid
# ============================================================================

# name suffix and master of each cell of a cluster, in row order
set cluster_cells {
    tielo TIELOx1_ASAP7_75t_R
    tiehi TIEHIx1_ASAP7_75t_R
    inv0  INVx2_ASAP7_75t_R
    inv1  INVx2_ASAP7_75t_R
    buf0  BUFx2_ASAP7_75t_R
    buf1  BUFx2_ASAP7_75t_R
    nand2 NAND2x1_ASAP7_75t_R
    nor2  NOR2x1_ASAP7_75t_R
    and2  AND2x2_ASAP7_75t_R
    or2   OR2x2_ASAP7_75t_R
    ao21  AO21x1_ASAP7_75t_R
    aoi21 AOI21x1_ASAP7_75t_R
    oai21 OAI21x1_ASAP7_75t_R
    ao22  AO22x1_ASAP7_75t_R
    xor2  XOR2x1_ASAP7_75t_R
    flop  SDFHx1_ASAP7_75t_R
}

# 5 columns by 8 rows of clusters, 31.9 by 29.9 um apart
set columns 5
set rows    8

# A cluster keeps a site of room to either side, so that no spare abuts a
# tap or another cell that the legalizer could not slide away.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set cluster_width [expr {2 * $site_width}]
foreach {suffix master_name} $cluster_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 971 "spares: no master $master_name"
    }
    dict set masters $suffix $master
    incr cluster_width [$master getWidth]
}

# ============================================================================
# Room in each row
# ============================================================================

# Boxes that no spare may overlap: every placed instance (macros and taps at
# this stage). Clusters stay 8 um clear of the sides of a regfile and 6 um
# clear of its ends, which keeps them out of the gaps between the regfiles
# of a column and away from the gaps' mouths, where the wires that cross a
# column are crowded already. A cluster at the east mouth of such a gap left
# global routing 10 tracks over capacity there. Beside the taller SRAMs,
# whose channels are narrower, the clearance is the rows' own 3 um. Clusters
# may stand in the placement regions, whose flops are as likely to need a
# late change as any other.
set blocked {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        set clear_x [expr {([$box dy] < 50 * $dbu ? 8 : 3) * $dbu}]
        set clear_y [expr {6 * $dbu}]
        lappend blocked [list [expr {[$box xMin] - $clear_x}] [expr {[$box yMin] - $clear_y}] \
                             [expr {[$box xMax] + $clear_x}] [expr {[$box yMax] + $clear_y}]]
    } else {
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# free runs of each row between the blocked boxes, as {x0 x1}, found once
# and cut again where a cluster goes
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows_by_y {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_by_y [$box yMin] $row
    dict set cuts $row {}
}
foreach b $blocked {
    lassign $b bx0 by0 bx1 by1
    set first [expr {$by0 - ($by0 - [$core yMin]) % $row_height}]
    for {set y $first} {$y < $by1} {incr y $row_height} {
        if {![dict exists $rows_by_y $y]} {
            continue
        }
        foreach row [dict get $rows_by_y $y] {
            set box [$row getBBox]
            if {$bx1 > [$box xMin] && $bx0 < [$box xMax]} {
                dict lappend cuts $row [list $bx0 $bx1]
            }
        }
    }
}

proc free_runs {row cuts} {
    set box [$row getBBox]
    set runs {}
    set x [$box xMin]
    foreach cut [lsort -integer -index 0 $cuts] {
        lassign $cut cx0 cx1
        if {$cx0 > $x} {
            lappend runs [list $x $cx0]
        }
        if {$cx1 > $x} {
            set x $cx1
        }
    }
    if {[$box xMax] > $x} {
        lappend runs [list $x [$box xMax]]
    }
    return $runs
}

# ============================================================================
# Clusters
# ============================================================================

set core_width  [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set report [open $::env(REPORTS_DIR)/spares.txt w]
puts $report "# cluster grid_x_um grid_y_um x_um y_um offset_um"
set placed_cells 0
set cluster 0

for {set j 0} {$j < $rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
        set grid_x [expr {[$core xMin] + round(($i + 0.5) * $core_width / $columns)}]
        set grid_y [expr {[$core yMin] + round(($j + 0.5) * $core_height / $rows)}]

        # nearest run of a row that holds the whole cluster, by its centre
        set best ""
        foreach row [$block getRows] {
            set box [$row getBBox]
            set row_y [expr {([$box yMin] + [$box yMax]) / 2}]
            set dy [expr {abs($row_y - $grid_y)}]
            if {$dy > 40 * $dbu} {
                continue
            }
            set origin_x [lindex [$row getOrigin] 0]
            foreach run [free_runs $row [dict get $cuts $row]] {
                lassign $run x0 x1
                if {$x1 - $x0 < $cluster_width} {
                    continue
                }
                set x [expr {$grid_x - $cluster_width / 2}]
                set x [expr {max($x0, min($x, $x1 - $cluster_width))}]
                set x [expr {$origin_x + int(ceil(double($x - $origin_x) / $site_width)) * $site_width}]
                if {$x + $cluster_width > $x1} {
                    continue
                }
                set dx [expr {abs($x + $cluster_width / 2 - $grid_x)}]
                set distance [expr {hypot($dx, $dy)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $row $x]
                }
            }
        }
        if {$best eq ""} {
            utl::error FLW 972 "spares: no room for cluster $cluster near ($grid_x, $grid_y)"
        }
        lassign $best distance row x
        set y [[$row getBBox] yMin]
        set orient [$row getOrient]

        # cells left to right, one site in from the cluster's edge
        set prefix [format "spare_%02d" $cluster]
        set low [odb::dbNet_create $block ${prefix}_low]
        $low setSigType SIGNAL
        set cell_x [expr {$x + $site_width}]
        foreach {suffix master_name} $cluster_cells {
            set master [dict get $masters $suffix]
            set inst [odb::dbInst_create $block $master ${prefix}_$suffix]
            $inst setOrient $orient
            $inst setLocation $cell_x $y
            $inst setPlacementStatus FIRM
            incr cell_x [$master getWidth]
            incr placed_cells
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $low
                }
            }
        }
        [[$block findInst ${prefix}_tielo] findITerm L] connect $low
        dict lappend cuts $row [list $x [expr {$x + $cluster_width}]]

        puts $report [format "%s %.3f %.3f %.3f %.3f %.2f" $prefix [expr {double($grid_x) / $dbu}] \
                          [expr {double($grid_y) / $dbu}] [expr {double($x) / $dbu}] \
                          [expr {double($y) / $dbu}] [expr {$distance / $dbu}]]
        incr cluster
    }
}
close $report

# ============================================================================
# Supplies and protection
# ============================================================================

global_connect

# Every step of repair, resizing and buffering passes the spares by. The
# flops stay without the flag, because the tree builder stops at a flop that
# carries it. The database takes FIXED only from a DEF; LOCKED is its fixed
# status for a script and is written to a DEF as FIXED.
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
    }
}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
        $net setDoNotTouch 1
    }
}

utl::info FLW 973 "spares: $cluster clusters, $placed_cells cells"
