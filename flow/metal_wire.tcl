# ============================================================================
# metal_wire.tcl : metal patch wired onto the ECO revision's kept routes
# ============================================================================

# Every wire of the ECO revision stays. A via12 that lands on a pin which
# the patch moved off its net is taken out, and the branch above it stays on
# the net as a stub. Only the new connections are routed, and a new pin of a
# net with wire above M4 joins that net at the landing of its nearest cut,
# so that no layer above M4 changes (run 037).

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(XCC_METAL_IN)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

set handle [open $::env(XCC_METAL_NETS)]
set names [split [string trim [read $handle]] "\n"]
close $handle

# ============================================================================
# Pins that the patch moved
# ============================================================================

set new_pins [dict create]
set handle [open $::env(XCC_METAL_PATCH)]
set section ""
while {[gets $handle line] >= 0} {
    if {[string match "# pin changes*" $line]} {
        set section pins
        continue
    }
    if {[string match "#*" $line]} {
        set section ""
        continue
    }
    if {$section eq "pins"} {
        lassign $line pin old new
        dict lappend new_pins $new $pin
    }
}
close $handle

proc is_new {net iterm} {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    return [expr {[dict exists $::new_pins [$net getName]] && $pin in [dict get $::new_pins [$net getName]]}]
}

proc move_pin {iterm net} {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $held
}

# ============================================================================
# Wires as lists of paths
# ============================================================================

# Each path is a list of items, the first naming its layer. The router
# writes one path a segment, via or patch, with no junctions.
proc wire_paths {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set paths {}
    set path {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        switch -- $opcode \
            $odb::dbWireDecoder_PATH {
                if {$path ne {}} {
                    lappend paths $path
                }
                set path [list [list PATH [$decoder getLayer] [$decoder getWireType] [$decoder getRule]]]
            } $odb::dbWireDecoder_POINT {
                lappend path [list POINT {*}[$decoder getPoint]]
            } $odb::dbWireDecoder_POINT_EXT {
                lappend path [list POINT {*}[$decoder getPoint_ext]]
            } $odb::dbWireDecoder_TECH_VIA {
                lappend path [list TECH_VIA [$decoder getTechVia]]
            } $odb::dbWireDecoder_VIA {
                lappend path [list VIA [$decoder getVia]]
            } $odb::dbWireDecoder_RECT {
                lappend path [list RECT {*}[$decoder getRect]]
            } default {
                utl::error FLW 997 "metal_wire: [$net getName] has wire code $opcode, which is not handled"
            }
    }
    if {$path ne {}} {
        lappend paths $path
    }
    return $paths
}

proc write_paths {net paths} {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach path $paths {
        foreach item $path {
            set values [lrange $item 1 end]
            switch -- [lindex $item 0] {
                PATH {
                    lassign $values layer type rule
                    if {$rule eq "NULL"} {
                        $encoder newPath $layer $type
                    } else {
                        $encoder newPath $layer $type $rule
                    }
                }
                POINT    { $encoder addPoint {*}$values }
                TECH_VIA { $encoder addTechVia {*}$values }
                VIA      { $encoder addVia {*}$values }
                RECT     { $encoder addRect {*}$values }
            }
        }
    }
    $encoder end
}

# a path of one M2 segment that lies within one of the given paths
proc covered {path others} {
    if {[llength $path] != 3 || [lindex $path 1 0] ne "POINT" || [lindex $path 2 0] ne "POINT"} {
        return 0
    }
    lassign [lindex $path 1] - x1 y1
    lassign [lindex $path 2] - x2 y2
    foreach other $others {
        if {[llength $other] != 3 || [lindex $other 0 1] ne [lindex $path 0 1]
            || [lindex $other 1 0] ne "POINT" || [lindex $other 2 0] ne "POINT"} {
            continue
        }
        lassign [lindex $other 1] - ox1 oy1
        lassign [lindex $other 2] - ox2 oy2
        if {min($x1, $x2) >= min($ox1, $ox2) && max($x1, $x2) <= max($ox1, $ox2)
            && min($y1, $y2) >= min($oy1, $oy2) && max($y1, $y2) <= max($oy1, $oy2)} {
            return 1
        }
    }
    return 0
}

proc top_level {net} {
    set level 0
    foreach path [wire_paths $net] {
        set level [expr {max($level, [[lindex $path 0 1] getRoutingLevel])}]
    }
    return $level
}

# ============================================================================
# Cuts
# ============================================================================

proc on_own_pin {net x y} {
    foreach iterm [$net getITerms] {
        set transform [[$iterm getInst] getTransform]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[[$shape getTechLayer] getName] ne "M1"} {
                    continue
                }
                set box [odb::Rect]
                $box init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
                $transform apply $box
                if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                    return 1
                }
            }
        }
    }
    return 0
}

set via12 {}
foreach via [$tech getVias] {
    if {[[$via getBottomLayer] getName] eq "M1"} {
        lappend via12 [$via getName]
    }
}

set cut_points [dict create]
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 998 "metal_wire: net $name is gone"
    }
    set kept {}
    foreach path [wire_paths $net] {
        lassign [lindex $path 1] - x y
        if {[llength $path] == 3 && [lindex $path 2 0] eq "TECH_VIA" && [[lindex $path 2 1] getName] in $via12
            && ![on_own_pin $net $x $y]} {
            dict lappend cut_points $name [list $x $y]
            puts "metal_wire: cut $name at [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
            continue
        }
        lappend kept $path
    }
    write_paths $net $kept
}

# ============================================================================
# Stubs held for the router
# ============================================================================

# The router removes wire that ends nowhere, so the branch above each cut
# gets a pin of its net at the cut for the route, taken off afterwards.
set keepers {}
proc hold_stub {net layer x y} {
    set net_held [$net isDoNotTouch]
    $net setDoNotTouch 0
    set bterm [odb::dbBTerm_create $net "stub_[llength $::keepers]_pin"]
    $net setDoNotTouch $net_held
    $bterm setIoType OUTPUT
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [expr {$x - 9}] [expr {$y - 9}] [expr {$x + 9}] [expr {$y + 9}]
    $bpin setPlacementStatus PLACED
    lappend ::keepers $bterm
    return $bterm
}

# ============================================================================
# New connections
# ============================================================================
# ============================================================================

set to_route {}
foreach name $names {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
        if {[is_new $net $iterm]} {
            lappend to_route $net
            break
        }
    }
}

# A new pin of a net with wire above M4 joins the nearest cut's landing
set m2 [$tech findLayer M2]
set m3 [$tech findLayer M3]
set joins {}
set join_points {}
set blockages {}
foreach net $to_route {
    set name [$net getName]
    if {[top_level $net] <= 4} {
        continue
    }
    if {![dict exists $cut_points $name]} {
        utl::error FLW 979 "metal_wire: $name has wire above M4 and no cut to join"
    }
    set landings [dict get $cut_points $name]
    foreach iterm [$net getITerms] {
        if {![is_new $net $iterm]} {
            continue
        }
        set box [$iterm getBBox]
        set best ""
        foreach point $landings {
            lassign $point x y
            set distance [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $x $y]
            }
        }
        lassign $best distance x y

        set kept {}
        set taken {}
        set ends {}
        foreach path [wire_paths $net] {
            set points [lmap item [lrange $path 1 end] {
                if {[lindex $item 0] ne "POINT"} continue
                lrange $item 1 2
            }]
            if {[[lindex $path 0 1] getName] ne "M2" || [list $x $y] ni $points} {
                lappend kept $path
                continue
            }
            lappend taken $path
            foreach point $points {
                if {$point ne [list $x $y]} {
                    lappend ends [list $m2 {*}$point]
                }
                set landings [lsearch -all -inline -not -exact $landings $point]
            }
            if {[lindex $path end 0] eq "TECH_VIA"} {
                lappend ends [list $m3 $x $y]
            }
        }
        write_paths $net $kept

        # The taken wire comes back after the route, so no other route may
        # use its place meanwhile. Each of its M2 segments is blocked but for
        # 0.1 um at either end, which leaves the pins and stubs reachable.
        set half [expr {[$m2 getWidth] / 2}]
        foreach path $taken {
            set points [lmap item [lrange $path 1 end] {if {[lindex $item 0] ne "POINT"} continue; lrange $item 1 2}]
            foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
                lassign $from x1 y1
                lassign $to x2 y2
                if {$y1 == $y2 && abs($x2 - $x1) > 200} {
                    set piece [list [expr {min($x1, $x2) + 100}] [expr {$y1 - $half}] [expr {max($x1, $x2) - 100}] [expr {$y1 + $half}]]
                } elseif {$x1 == $x2 && abs($y2 - $y1) > 200} {
                    set piece [list [expr {$x1 - $half}] [expr {min($y1, $y2) + 100}] [expr {$x1 + $half}] [expr {max($y1, $y2) - 100}]]
                } else {
                    continue
                }
                lappend blockages [odb::dbObstruction_create $block $m2 {*}$piece]
            }
        }

        set temporary [odb::dbNet_create $block "join_[llength $joins]_$name"]
        $temporary setSigType SIGNAL
        set bterm [odb::dbBTerm_create $temporary "join_[llength $joins]_pin"]
        $bterm setIoType INPUT
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $m2 [expr {$x - 9}] [expr {$y - 9}] [expr {$x + 32}] [expr {$y + 9}]
        $bpin setPlacementStatus PLACED
        move_pin $iterm $temporary
        foreach end [lsort -unique $ends] {
            hold_stub $net {*}$end
        }
        lappend joins [list $net $temporary $bterm $iterm $taken]
        lappend join_points [list $name $x $y]
        puts "metal_wire: join $name at [expr {$x / 1000.0}] [expr {$y / 1000.0}],\
            [expr {$distance / 1000.0}] um from [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
}

foreach {name points} $cut_points {
    set net [$block findNet $name]
    foreach point $points {
        lassign $point x y
        if {[list $name $x $y] ni $join_points} {
            hold_stub $net $m2 $x $y
        }
    }
}
utl::info FLW 995 "metal_wire: [llength $joins] joins, [llength $keepers] cut branches held"

set routed {}
set held {}
foreach net $to_route {
    set open 0
    foreach iterm [$net getITerms] {
        if {[is_new $net $iterm]} {
            set open 1
        }
    }
    if {!$open} {
        continue
    }
    lappend routed $net
    if {[top_level $net] <= 4} {
        lappend held $net
    }
}
foreach join $joins {
    lappend routed [lindex $join 1]
    lappend held [lindex $join 1]
}
if {[info exists ::env(XCC_METAL_HOOKS)]} {
    source $::env(XCC_METAL_HOOKS)
}
if {[info procs hold_layers] ne ""} {
    hold_layers $held M2 M4
} else {
    utl::warn FLW 993 "metal_wire: no hook holds nets to layers, so new wires may use any layer"
}
utl::info FLW 994 "metal_wire: [llength $routed] nets routed, [llength $held] of them held to M2-M4"

# ============================================================================
# Route
# ============================================================================

set_routing_layers -signal M2-M4
global_route -start_incremental
foreach net $routed {
    set iterm [lindex [$net getITerms] 0]
    set net_held [$net isDoNotTouch]
    $net setDoNotTouch 0
    move_pin $iterm $net
    $net setDoNotTouch $net_held
}
global_route -end_incremental
source [file join [file dirname [info script]] route_overflow.tcl]

# Every net that the stage does not route keeps its wires where the router
# allows it, since a wire moved above M4 would change a frozen mask.
# Those whose wire stays at or below M4 are held there too, so that a wire
# moved to make way for a new one takes no jog above M4.
set kept_nets {}
set kept_low {}
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL" && $net ni $routed} {
        lappend kept_nets [$net getName]
        if {[$net getSigType] eq "SIGNAL" && [top_level $net] <= 4} {
            lappend kept_low $net
        }
    }
}
if {[info procs hold_layers] ne ""} {
    hold_layers $kept_low M2 M4
}
if {[info procs route_keeping] ne ""} {
    route_keeping $kept_nets $::env(MIN_ROUTING_LAYER) $::env(MAX_ROUTING_LAYER)
} else {
    utl::warn FLW 978 "metal_wire: no hook keeps other nets' wires, so the router may move them"
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -verbose 1
}

# ============================================================================
# Joins merged
# ============================================================================

foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
}

foreach join $joins {
    lassign $join net temporary bterm iterm taken
    set paths [concat [wire_paths $net] [lmap path [wire_paths $temporary] {
        if {[covered $path $taken]} continue
        set path
    }] $taken]
    if {[$temporary getWire] ne "NULL"} {
        odb::dbWire_destroy [$temporary getWire]
    }
    odb::dbBTerm_destroy $bterm
    move_pin $iterm $net
    odb::dbNet_destroy $temporary
    write_paths $net $paths
}

foreach bterm $keepers {
    set net [$bterm getNet]
    set net_held [$net isDoNotTouch]
    $net setDoNotTouch 0
    odb::dbBTerm_destroy $bterm
    $net setDoNotTouch $net_held
}

if {[info procs check_wires] ne ""} {
    check_wires $::env(REPORTS_DIR)/metal_wire_check.rpt
}

global_connect
check_placement

set report [open $::env(REPORTS_DIR)/metal_wire.txt w]
puts $report "# cuts: net x_um y_um"
dict for {name points} $cut_points {
    foreach point $points {
        puts $report [format "cut %s %.3f %.3f" $name {*}[lmap value $point {expr {$value / 1000.0}}]]
    }
}
puts $report "# joins: net x_um y_um pin"
foreach join $joins {
    lassign $join net temporary bterm iterm
    lassign [lindex $join_points [lsearch -index 0 $join_points [$net getName]]] name x y
    puts $report [format "join %s %.3f %.3f %s/%s" $name [expr {$x / 1000.0}] [expr {$y / 1000.0}] \
                      [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
}
close $report

write_db $::env(XCC_METAL_ODB)
