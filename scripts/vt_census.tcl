# ============================================================================
# vt_census.tcl : standard cells by threshold voltage in a stage database
# ============================================================================

# Taps, fill and decaps are left out, as in the SLVT share check. XCC_LIST
# gets each counted instance with its cell, to compare two stages.
read_db $::env(XCC_ODB)

set counts [dict create L 0 R 0 SL 0]
set list ""
if {[info exists ::env(XCC_LIST)]} {
    set list [open $::env(XCC_LIST) w]
}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(\S+)_ASAP7_75t_(L|R|SL)$} $master -> base vt]} {
        continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $base]} {
        continue
    }
    dict incr counts $vt
    if {$list ne ""} {
        puts $list "[$inst getName]\t$master"
    }
}
if {$list ne ""} {
    close $list
}

set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
puts [format "census %-20s %7d %7d %7d %7d %6.2f%%" [file rootname [file tail $::env(XCC_ODB)]] $cells \
          [dict get $counts L] [dict get $counts R] [dict get $counts SL] \
          [expr {100.0 * [dict get $counts SL] / $cells}]]
