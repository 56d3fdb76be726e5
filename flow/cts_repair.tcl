# ============================================================================
# cts_repair.tcl : SRAMs onto the tree, then setup and hold repair
# ============================================================================

set block [ord::get_db_block]

# ============================================================================
# SRAM clock pins onto the register tree
# ============================================================================

# Each SRAM gets a clock buffer of its own, fed from the net that feeds the
# leaf buffer of its nearest flop, so it sits at the depth of a leaf. An
# SRAM clock pin takes 25 fF, as much as 50 flops: hung on the flop's leaf
# net directly, the pins of one regfile slowed that leaf by 50 ps and its
# flops failed hold.
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set dbu [$block getDbUnitsPerMicron]
set index 0
set srams [dict create]
foreach entry $::sram_clock_pins {
    lassign $entry sram pin flop
    dict lappend srams $sram [list $pin $flop]
}

dict for {sram pins} $srams {
    set macro [$block findInst $sram]
    set flop  [lindex $pins 0 1]
    set leaf_buffer [[[[$block findInst $flop] findITerm CLK] getNet] getFirstOutput]
    set feed [[[$leaf_buffer getInst] findITerm A] getNet]

    set buffer [odb::dbInst_create $block $buffer_master "clkbuf_sram_$index"]
    set net    [odb::dbNet_create $block "clknet_sram_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach entry $pins {
        [$macro findITerm [lindex $entry 0]] connect $net
    }

    # beside the macro's pin edge, on the side of the logic
    set pin_box [[$macro findITerm [lindex $pins 0 0]] getBBox]
    set macro_box [$macro getBBox]
    if {[$pin_box xCenter] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xCenter]} {
        set x [expr {[$macro_box xMin] - 3 * $dbu}]
    } else {
        set x [expr {[$macro_box xMax] + 3 * $dbu}]
    }
    $buffer setLocation $x [$pin_box yCenter]
    $buffer setPlacementStatus PLACED
    incr index
}
global_connect
detailed_placement
utl::info FLW 943 "cts_repair: $index SRAMs on clock buffers of their own"

# ============================================================================
# Port budgets from the built tree
# ============================================================================

# The constraints count port delays from the mean clock arrival at the
# registers, which exists only now. The stage's own copy of the constraints
# has plain delays, so the file is read again with the tree marked as built.
set ::clock_tree_built 1
source $::env(XCC_FLOW_SDC)

# ============================================================================
# Setup and hold repair
# ============================================================================

set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
