# ============================================================================
# check_eco_budget.tcl : receive input budget of the ECO constraints
# ============================================================================

# The sign-off command holds port budgets only to the specification's 42%,
# which the ECO's 52% is tighter than. This check reads the constraints as
# they are run and fails unless every rx request input ends at 52% of the
# core period, and every other input keeps the base's budget.

set failures {}

proc fail {message} {
    puts "check_eco_budget: MISS $message"
    lappend ::failures $message
}

foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(XCC_DEF)

# ============================================================================
# Input delays as the constraints set them
# ============================================================================

# The last -max delay given to each port is kept, with its reference.
set budgets [dict create]
rename set_input_delay unwrapped_set_input_delay
proc set_input_delay {args} {
    set max 0
    set value ""
    set ports {}
    for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        switch -- $word {
            -max { set max 1 }
            -min { }
            -clock - -reference_pin { incr index }
            default {
                if {$value eq ""} {
                    set value $word
                } else {
                    set ports $word
                }
            }
        }
    }
    if {$max} {
        foreach port $ports {
            dict set ::budgets [get_full_name $port] $value
        }
    }
    unwrapped_set_input_delay {*}$args
}

set ::clock_tree_built 1
source $::env(XCC_SDC)
rename set_input_delay {}
rename unwrapped_set_input_delay set_input_delay

# ============================================================================
# Budgets
# ============================================================================

set rx_share 0.52
set rx_count 0
foreach port [get_ports {rx*_req_valid rx*_req_data*}] {
    set name [get_full_name $port]
    if {![dict exists $budgets $name]} {
        fail "$name has no input delay"
        continue
    }
    set share [expr {[dict get $budgets $name] / $core_period}]
    if {abs($share - $rx_share) > 1e-4} {
        fail [format "%s at %.2f%% of the period, not %.0f%%" $name [expr {100 * $share}] [expr {100 * $rx_share}]]
    }
    incr rx_count
}
if {$rx_count == 0} {
    fail "no rx request input found"
}

# every other input at the base's budget
set shares {tx*_req_* 0.45 dma_* 0.50 abt_ready 0.40 scan_* 0.40 core_rst_n 0.40}
set other_count 0
foreach {pattern share} $shares {
    foreach port [get_ports -quiet $pattern] {
        set name [get_full_name $port]
        if {[get_property $port direction] ne "input" || ![dict exists $budgets $name]} {
            continue
        }
        # scan_in[15] is on the ring clock
        if {$name eq "scan_in\[15\]"} {
            continue
        }
        set measured [expr {[dict get $budgets $name] / $core_period}]
        if {abs($measured - $share) > 1e-4} {
            fail [format "%s at %.2f%% of the period, not %.0f%%" $name [expr {100 * $measured}] [expr {100 * $share}]]
        }
        incr other_count
    }
}

puts [format "check_eco_budget: %d rx inputs at %.0f%% of %.1f ps, %d other inputs at the base's budgets" \
    $rx_count [expr {100 * $rx_share}] $core_period $other_count]
if {[llength $failures] > 0} {
    puts "check_eco_budget: FAILED, [llength $failures] misses"
    exit 1
}
puts "check_eco_budget: passed"
