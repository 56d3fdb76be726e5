# ============================================================================
# cts_prepare.tcl : clock wires and SRAM clock pins before the tree
# ============================================================================

set_dont_use $::env(DONT_USE_CELLS)

# The platform estimates clock wires at 51 ohm/um, nearly three times what
# M5 has. The tree is routed on M4 and above, so it is sized for M5.
set_wire_rc -clock -layer M5

# ============================================================================
# SRAM clock pins off the clock nets
# ============================================================================

# The tree builder puts the macros on a tree of their own, which clocks them
# well ahead of the flops around them. Each SRAM clock pin leaves its net
# here, with the name of the flop nearest to it, and flow/cts_repair.tcl
# joins it to the register tree beside that flop once the tree stands.
set block [ord::get_db_block]
set ::sram_clock_pins {}

foreach port {core_clk ring_clk} {
    set clock_net [[$block findBTerm $port] getNet]
    set flops {}
    set sram_pins {}
    foreach iterm [$clock_net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            lappend sram_pins $iterm
        } elseif {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }

    foreach iterm $sram_pins {
        set pin_x [[$iterm getBBox] xCenter]
        set pin_y [[$iterm getBBox] yCenter]
        set nearest ""
        set best 1e18
        foreach flop $flops {
            lassign [$flop getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$distance < $best} {
                set best $distance
                set nearest $flop
            }
        }
        if {$nearest eq ""} {
            utl::error FLW 941 "cts_prepare: no flop on $port beside [[$iterm getInst] getName]"
        }
        lappend ::sram_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$nearest getName]]
        $iterm disconnect
    }
}
utl::info FLW 942 "cts_prepare: [llength $::sram_clock_pins] SRAM clock pins taken off the clock nets"

# ============================================================================
# Port buffers
# ============================================================================

# Sign-off wants a buffer at every switching port. Setup repair after
# placement can take one out (dma_mreq_ready lost its own once), so a port
# without one gets a new buffer here, and every port buffer is kept from the
# later repairs.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set kept 0
set added 0

proc is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {core_clk ring_clk}} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [is_buffer [[lindex $iterms 0] getInst]]} {
        [[lindex $iterms 0] getInst] setDoNotTouch 1
        incr kept
        continue
    }

    # A new buffer between the port and the rest of its net. The port keeps
    # its net, which bears the port's name: a net of that name left inside
    # reads as the port itself in the netlist, with two drivers and a loop
    # through the buffer.
    set buffer [odb::dbInst_create $block $buffer_master "port_buffer_$added"]
    set inner  [odb::dbNet_create $block "port_net_$added"]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $inner
    }
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $net
    }

    # just inside the core, next to the pin
    set pin [$bterm getBBox]
    set x [expr {min(max([$pin xCenter], [$core xMin] + $dbu), [$core xMax] - 2 * $dbu)}]
    set y [expr {min(max([$pin yCenter], [$core yMin] + $dbu), [$core yMax] - 2 * $dbu)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    incr added
}
if {$added > 0} {
    global_connect
    detailed_placement
}
utl::info FLW 944 "cts_prepare: $kept port buffers kept, $added added"
