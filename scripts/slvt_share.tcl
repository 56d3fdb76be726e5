#!/usr/bin/env tclsh
# ============================================================================
# slvt_share.tcl : SLVT share of the standard cells in a netlist
# ============================================================================
# usage: tclsh scripts/slvt_share.tcl NETLIST

# the specification's ceiling, percent of cells
set max_share 28.0

set netlist [lindex $argv 0]
set file [open $netlist]
set cells 0
set slvt  0
set spares 0
set by_vt [dict create L 0 R 0 SL 0]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*(\S+)_ASAP7_75t_(L|R|SL)\s+\\?(\S+)} $line -> base vt name]} {
        if {[string match TAPCELL* $base] || [string match FILLER* $base] || [string match DECAP* $base]} {
            continue
        }
        incr cells
        dict incr by_vt $vt
        if {[string match spare_* $name]} {
            incr spares
        }
    }
}
close $file

if {$cells == 0} {
    puts "MISS  SLVT share: no standard cell found in $netlist"
    exit 1
}
set share [expr {100.0 * [dict get $by_vt SL] / $cells}]
set detail [format "%.2f%% of %d cells (LVT %d, RVT %d, SLVT %d, spare cells among them %d; at most %.0f%%)" \
                $share $cells [dict get $by_vt L] [dict get $by_vt R] [dict get $by_vt SL] $spares $max_share]
if {$share > $max_share} {
    puts "MISS  SLVT share: $detail"
    exit 1
}
puts "ok    SLVT share: $detail"
