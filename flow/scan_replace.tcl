# ============================================================================
# scan_replace.tcl : swap of the flops for scan flops
# ============================================================================

# The router's scan_replace crashes on this kit, so each DFFHQN becomes the
# SDFH of the same size and threshold here, under the same name. Both store
# the complement of D on QN, so the function is unchanged with SE low. The
# database can't swap masters with other pins, so the flop is made anew. SI
# is left open for the stitching after the first placement.

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    utl::error FLW 901 "scan_replace: no net scan_en"
}

set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $name -> size vt]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_${vt}]
    if {$scan_master eq "NULL"} {
        utl::error FLW 902 "scan_replace: no SDFHx${size}_ASAP7_75t_${vt}"
    }
    set flop [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $flop]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

set left 0
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        incr left
    }
}
if {$left > 0} {
    utl::error FLW 904 "scan_replace: $left flops have no scan form"
}
utl::info FLW 905 "scan_replace: $swapped flops swapped for SDFH"

# ============================================================================
# Test enable of the inferred clock gates
# ============================================================================

# Synthesis ties the SE pin of each clock gate that it infers to a tie cell.
# SE goes to scan_en, as it does on the RTL's own gates, so that shift
# clocks every flop. A tie cell left with no load is removed.
set joined 0
set ties {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net eq $scan_enable} {
        continue
    }
    if {$net ne "NULL"} {
        lappend ties $net
    }
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr joined
}

# The tie net may have been buffered by then: remove every tie cell and
# buffer whose output is left without a load, up the tree.
set removed 0
set pending [lsort -unique $ties]
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} {
        continue
    }
    foreach driver $drivers {
        set master [[$driver getMaster] getName]
        if {[string match BUF* $master]} {
            set input [[$driver findITerm A] getNet]
            odb::dbInst_destroy $driver
            if {$input ne "NULL"} {
                lappend pending $input
            }
        } elseif {[string match TIELO* $master]} {
            odb::dbInst_destroy $driver
        } else {
            utl::error FLW 906 "scan_replace: clock gate test enable driven by [$driver getName] ($master)"
        }
        incr removed
    }
    odb::dbNet_destroy $net
}

set gates 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        incr gates
        if {[[$inst findITerm SE] getNet] ne $scan_enable} {
            utl::error FLW 907 "scan_replace: clock gate [$inst getName] has SE off scan_en"
        }
    }
}
utl::info FLW 908 "scan_replace: SE of $joined inferred clock gates joined to scan_en, $removed tie cells and buffers removed, $gates gates in all"
