# ============================================================================
# check_placed.tcl : constraint, macro and supply checks after placement
# ============================================================================

set failures {}

proc fail {message} {
    puts "check_placed: MISS $message"
    lappend ::failures $message
}

# ============================================================================
# Design
# ============================================================================

foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(XCC_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Constraints
# ============================================================================

# Every object query of the constraints must find something. The queries
# are wrapped while the file is read, to note the ones that come back empty.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query unwrapped_$query
    proc $query {args} [string map [list @QUERY@ $query] {
        set found [unwrapped_@QUERY@ {*}$args]
        if {[llength $found] == 0} {
            lappend ::unmatched "@QUERY@ $args"
        }
        return $found
    }]
}
read_sdc $::env(XCC_SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query {}
    rename unwrapped_$query $query
}
foreach query $unmatched {
    fail "constraint matches nothing: $query"
}

# unconstrained and unclocked objects
if {![check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -unconstrained_endpoints \
          -loops -generated_clocks -clock_gating]} {
    fail "check_setup reports unconstrained objects (listed above)"
}

# Register clock pins that no clock reaches. Unused spare flops have theirs
# tied low and are counted apart.
set clocked {}
foreach clock [all_clocks] {
    foreach pin [all_registers -clock [get_name $clock] -clock_pins] {
        dict set clocked [get_full_name $pin] 1
    }
}
set spare_clock_pins 0
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {[dict exists $clocked $name]} {
        continue
    }
    if {[regexp {^(spare_\d+)_\w+/CLK$} $name -> cluster]
        && [get_name [get_nets -of_objects $pin]] eq "${cluster}_low"} {
        incr spare_clock_pins
    } else {
        fail "register clock pin $name has no clock"
    }
}
puts "check_placed: $spare_clock_pins unused spare flops with their clock pins tied low"

# ============================================================================
# Placement
# ============================================================================

if {[catch {check_placement -verbose} result]} {
    fail "check_placement: $result"
}

# macros fixed, in the core, apart
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "macro $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
if {[llength $macros] != 13} {
    fail "[llength $macros] macros, not 13"
}

# ============================================================================
# Supplies
# ============================================================================

# supply pins on supply nets
set open_supply 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ne "POWER" && $kind ne "GROUND"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            if {$open_supply < 10} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
            }
            incr open_supply
        }
    }
}
if {$open_supply > 0} {
    fail "$open_supply supply pins in all are not on a supply net"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} result] || !$result} {
        fail "check_power_grid: $net is not one connected grid"
    }
}

# ============================================================================
# Timing on the placement
# ============================================================================

# for the run records, no verdict
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set mode [file rootname [file tail $::env(XCC_SDC)]]
set report $::env(REPORTS_DIR)/placed_timing_$mode.rpt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 20 -format end -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -fields {fanout} -digits 1 >> $report

# ============================================================================
# Verdict
# ============================================================================

if {[llength $failures] > 0} {
    puts "check_placed: [llength $failures] misses in [file tail $::env(XCC_DEF)] with [file tail $::env(XCC_SDC)]"
    exit 1
}
puts "check_placed: passed for [file tail $::env(XCC_DEF)] with [file tail $::env(XCC_SDC)]"
