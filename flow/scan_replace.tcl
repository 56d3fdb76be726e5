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
