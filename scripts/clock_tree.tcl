# ============================================================================
# clock_tree.tcl : insertion delay and skew of xcc at one corner
# ============================================================================

# the specification's tree targets, ps
set max_insertion 350.0
set max_skew      80.0

set corner $::env(XCC_CORNER)
switch $corner {
    SS { set libs $::env(WC_NLDM_LIB_FILES) }
    TT { set libs $::env(TC_NLDM_LIB_FILES) }
    FF { set libs $::env(BC_NLDM_LIB_FILES) }
    default { error "clock_tree: corner $corner is none of SS, TT, FF" }
}

set misses 0

proc verdict {good target detail} {
    if {$good} {
        puts "ok    $target: $detail"
    } else {
        puts "MISS  $target: $detail"
        incr ::misses
    }
}

# ============================================================================
# Design and parasitics
# ============================================================================

foreach lib [concat $libs $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(XCC_DEF)

set ::clock_tree_built 1
read_sdc $::env(XCC_SDC)
set_propagated_clock [all_clocks]

# A routed layout is extracted, a placed one estimated.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    # The timer reads the extraction through a SPEF file.
    set spef [file rootname $::env(XCC_DEF)]_clock_tree.spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef $spef
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# The tree is judged without the 5% OCV derates, which belong to the data
# paths' margins. Skew is the spread of rising-edge latencies.
unset_timing_derate

# ============================================================================
# Latency of every register and macro clock pin
# ============================================================================

set unclocked {}
set seen {}
foreach clock {core_clk ring_clk} {
    set latencies {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set name [get_full_name $pin]
        dict set seen $name 1
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            lappend unclocked $name
            continue
        }
        lappend latencies [list $arrival $name]
    }
    if {[llength $latencies] == 0} {
        verdict 0 "$clock at $corner" "no register clock pin has an arrival"
        continue
    }
    set latencies [lsort -real -index 0 $latencies]
    lassign [lindex $latencies 0] earliest earliest_pin
    lassign [lindex $latencies end] latest latest_pin
    set skew [expr {$latest - $earliest}]

    verdict [expr {$latest <= $max_insertion}] "insertion $clock at $corner" \
        [format "%.1f ps at %s (at most %.0f), %d pins" $latest $latest_pin $max_insertion [llength $latencies]]
    verdict [expr {$skew <= $max_skew}] "skew $clock at $corner" \
        [format "%.1f ps, from %.1f at %s (at most %.0f)" $skew $earliest $earliest_pin $max_skew]
}

# Clock pins that no clock reaches, such as a detached SRAM clock. Unused
# spare flops have their clock pins tied low and are counted apart; a spare
# that an ECO has put on the tree is judged with the rest.
set spare_pins 0
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} {
        continue
    }
    if {[string match spare_* $name] && [get_name [get_nets -of_objects $pin]] eq "[lindex [split $name _] 0]_[lindex [split $name _] 1]_low"} {
        incr spare_pins
    } else {
        lappend unclocked $name
    }
}
verdict [expr {[llength $unclocked] == 0}] "clocked pins at $corner" \
    [expr {[llength $unclocked] ? "[llength $unclocked] unclocked: [join [lrange $unclocked 0 4] {, }]" \
               : "every register and macro clock pin is reached, but $spare_pins unused spare flops tied low"}]

if {$misses > 0} {
    puts "clock_tree: $misses misses at $corner"
    exit 1
}
puts "clock_tree: passed at $corner"
