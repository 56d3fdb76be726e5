# ============================================================================
# check_handoff.tcl : port paths of a hand-off folder, flat or from Liberty
# ============================================================================

set side    $::env(XCC_CHECK_SIDE)
set corner  $::env(XCC_CHECK_CORNER)
set folder  $::env(XCC_CHECK_DIR)
set out     $::env(XCC_CHECK_OUT)
set sdc     $::env(XCC_CHECK_SDC)
set ports   $::env(XCC_CHECK_PORTS)

file mkdir $out
set libraries [dict get {SS SLOW_LIB_FILES TT TYP_LIB_FILES FF FAST_LIB_FILES} $corner]

# ============================================================================
# Design
# ============================================================================

read_lef $::env(TECH_LEF)

if {$side eq "flat"} {
    # The hand-off netlist on the kit's cells, with the corner's SPEF
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
    foreach lib $::env($libraries) {
        read_liberty $lib
    }
    read_verilog $folder/xcc.v
    link_design xcc
} else {
    # The block as one cell of its LEF and Liberty, under a wrapper that
    # gives every pin a port of the same name
    read_lef $folder/xcc.lef
    read_liberty $folder/xcc_$corner.lib

    # The SRAMs' Liberty too, whose cells the constraints' derates name
    foreach lib $::env(ADDITIONAL_LIBS) {
        read_liberty $lib
    }

    # Pins of the LEF as the router read them, and the wrapper's ports
    set master [[ord::get_db] findMaster xcc]
    set pins [open $out/lef_pins.txt w]
    puts $pins "units [[ord::get_db_tech] getDbUnitsPerMicron]"
    puts $pins "size [$master getWidth] [$master getHeight]"
    set buses {}
    set bits {}
    foreach term [$master getMTerms] {
        set name [$term getName]
        if {[$term getSigType] in {POWER GROUND}} continue
        foreach pin [$term getMPins] {
            foreach box [$pin getGeometry] {
                puts $pins "$name [[$box getTechLayer] getName]\
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            }
        }
        regexp {^(.*?)(?:\[(\d+)\])?$} $name -> base index
        dict set buses $base [string tolower [$term getIoType]]
        if {$index ne ""} {
            dict lappend bits $base $index
        }
    }
    close $pins

    set wrapper [open $out/wrapper.v w]
    puts $wrapper "module xcc_top ([join [dict keys $buses] {, }]);"
    dict for {base direction} $buses {
        set range ""
        if {[dict exists $bits $base]} {
            set indices [dict get $bits $base]
            set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
        }
        puts $wrapper "  $direction $range$base;"
    }
    set connections [lmap base [dict keys $buses] { string cat ".$base" "($base)" }]
    puts $wrapper "  xcc block ([join $connections {, }]);"
    puts $wrapper "endmodule"
    close $wrapper

    read_verilog $out/wrapper.v
    link_design xcc_top
}

# ============================================================================
# Constraints
# ============================================================================

# The SDC of the hand-off folder is read there, so that it sources the
# folder's own copies. Port delays count from the clock edge at the port,
# as the model's arcs do, so the clock tree is left out of at_mean_arrival.
# The wrapper keeps the derates: the model's delay arcs are written without
# them and its check arcs with them.
cd $folder
set ::timing_view 1
read_sdc $sdc
if {$side eq "flat"} {
    read_spef $folder/xcc_$corner.spef
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# ============================================================================
# Paths
# ============================================================================

foreach {label direction port} $ports {
    set report $out/$label.json
    if {$direction eq "in"} {
        report_checks -from [get_ports $port] -path_delay max -format json -digits 3 > $report
    } else {
        report_checks -to [get_ports $port] -path_delay max -format json -digits 3 > $report
    }
}
puts "check_handoff: $side $corner written to $out"
