# ============================================================================
# metal_patch.tcl : revision 2 wired onto spare cells
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(XCC_METAL_IN)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Lookups
# ============================================================================

# by name without the escapes that the database keeps in front of brackets
foreach inst [$block getInsts] {
    dict set instances [string map {\\ ""} [$inst getName]] $inst
}

# the one instance whose name matches
proc find_inst {pattern} {
    set found {}
    dict for {name inst} $::instances {
        if {[string match $pattern $name]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 981 "metal_patch: [llength $found] instances match $pattern"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        utl::error FLW 982 "metal_patch: [$inst getName]/$pin is open"
    }
    return $net
}

proc driver_of {net} {
    set iterm [$net getFirstOutput]
    if {$iterm eq "NULL"} {
        return NULL
    }
    return [$iterm getInst]
}

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [$box xCenter] [$box yCenter]]
}

# the net ahead of any buffers
proc before_buffers {net} {
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![string match BUF* [master_of $driver]]} {
            return $net
        }
        set net [lindex [input_nets $driver] 0]
    }
}

# ============================================================================
# Spare cells
# ============================================================================

# Free spares by kind (inv, buf, nand2 ..) and cluster. A spare is taken from
# the nearest cluster that still has one of its kind.
set clusters {}
foreach inst [$block getInsts] {
    if {![regexp {^(spare_\d+)_([a-z0-9]+)$} [$inst getName] -> cluster kind]} {
        continue
    }
    regsub {^(inv|buf)[01]$} $kind {\1} kind
    if {$kind eq "tielo"} {
        dict set clusters $cluster [centre $inst]
    }
    dict lappend free $kind $inst
}

set used {}
proc take {kind place} {
    lassign $place x y
    set best ""
    foreach inst [dict get $::free $kind] {
        lassign [centre $inst] cx cy
        set distance [expr {hypot($cx - $x, $cy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $inst]
        }
    }
    if {$best eq ""} {
        utl::error FLW 983 "metal_patch: no free spare $kind"
    }
    set inst [lindex $best 1]
    dict set ::free $kind [lsearch -all -inline -not -exact [dict get $::free $kind] $inst]
    lappend ::used $inst
    return $inst
}

# Nets whose pins change, for the reroute, and a log of each change
set changed {}
set changes {}

proc hook {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {$old ne "NULL"} {
        set old_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_held
        dict set ::changed [$old getName] 1
    }
    set net_held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_held
    $inst setDoNotTouch $held
    dict set ::changed [$net getName] 1
    lappend ::changes [list [$inst getName]/$pin [expr {$old eq "NULL" ? "-" : [$old getName]}] [$net getName]]
}

# a spare cell on these inputs, driving a new net; unnamed inputs stay low
proc gate {kind place name inputs} {
    return [gate_on [take $kind $place] $name $inputs]
}

# the same on a spare taken beforehand
proc gate_on {inst name inputs} {
    foreach {pin net} $inputs {
        hook $inst $pin $net
    }
    set output [odb::dbNet_create $::block $name]
    $output setSigType SIGNAL
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            hook $inst [[$iterm getMTerm] getName] $output
        }
    }
    return $output
}

# ============================================================================
# Nets of revision 1 that the change reads
# ============================================================================

set link_down0   [find_inst {u_csr.link_down\[0\]$*}]
set link_down1   [find_inst {u_csr.link_down\[1\]$*}]
set wdata0_flop  [find_inst {u_ring.cmd_wdata\[0\]$*}]
set wdata2_flop  [find_inst {u_ring.cmd_wdata\[2\]$*}]
set write_flop   [find_inst {u_ring.cmd_write$*}]
set reset_flop   [find_inst {core_rst_q$*}]
for {set bit 0} {$bit < 8} {incr bit} {
    set address_n($bit) [pin_net [find_inst "u_ring.cmd_addr\\\[$bit\\\]\$*"] QN]
}
for {set bit 0} {$bit < 3} {incr bit} {
    set read_flop($bit) [find_inst "u_csr.ans_rdata\\\[$bit\\\]\$*"]
}

set read_place [centre $read_flop(1)]

# The CONTROL write strobe, with the core reset in it. Each link_down bit
# loads an AND gate of its data bit, from an inverter on the wdata flop's QN,
# and of strobe terms that both bits share. With one shared term that net is
# the strobe. Synthesis may split the strobe over several shared terms
# instead, and then a chain of spare AND2s beside the gate forms it.
proc link_gate {flop} {
    return [driver_of [before_buffers [pin_net $flop D]]]
}
proc is_data_bit {net flop} {
    set driver [driver_of [before_buffers $net]]
    return [expr {$driver ne "NULL" && [string match INV* [master_of $driver]]
                  && [lindex [input_nets $driver] 0] eq [pin_net $flop QN]}]
}
set link_gate  [link_gate $link_down0]
set link_gate1 [link_gate $link_down1]
set shared     [lmap net [input_nets $link_gate1] {before_buffers $net}]
set data_found 0
set terms      {}
foreach net [input_nets $link_gate] {
    if {[is_data_bit $net $wdata0_flop]} {
        incr data_found
    } elseif {[lsearch -exact $shared [before_buffers $net]] >= 0} {
        lappend terms $net
    } else {
        utl::error FLW 985 "metal_patch: link_down\[1\] does not share the strobe term [$net getName]"
    }
}
if {![regexp {^AND[2-5]x} [master_of $link_gate]] || $data_found != 1 || [llength $terms] == 0} {
    utl::error FLW 984 "metal_patch: link_down\[0\] is loaded by [master_of $link_gate], not an AND of wdata\[0\] and the strobe"
}
set strobe [lindex $terms 0]
foreach term [lrange $terms 1 end] {
    set strobe [gate and2 [centre $link_gate] freeze_strobe_[llength $::used] [list A $strobe B $term]]
}
utl::info FLW 993 "metal_patch: CONTROL strobe from [llength $terms] shared terms of the link_down gates"

# a net and every net behind buffers and inverters from it
proc through_repeaters {net} {
    set reached [list $net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [master_of $inst]]} {
            lappend reached {*}[through_repeaters [[$inst getFirstOutput] getNet]]
        }
    }
    return $reached
}

# The read load (execute AND NOT cmd_write), or its complement, is a select
# input of every ans_rdata bit's data gate. It is found from cmd_write's QN
# forward through two-input gates, inverters and buffers, as the one net that
# reaches the data gates of ans_rdata[2:0] through buffers alone. With an
# odd number of inversions from QN it is the complement, and the load is
# taken from an inverter that it drives.
set read_gates {}
for {set bit 0} {$bit < 3} {incr bit} {
    lappend read_gates [driver_of [pin_net $read_flop($bit) D]]
}
proc reaches_read_gates {net} {
    foreach gate $::read_gates {
        set found 0
        foreach input [input_nets $gate] {
            if {[before_buffers $input] eq $net} {
                set found 1
            }
        }
        if {!$found} {
            return 0
        }
    }
    return 1
}
set load_candidates {}
set frontier [list [list [pin_net $write_flop QN] 0]]
for {set depth 0} {$depth < 5} {incr depth} {
    set next_frontier {}
    foreach entry $frontier {
        lassign $entry net parity
        foreach iterm [$net getITerms] {
            set gate [$iterm getInst]
            if {![$iterm isInputSignal]} {
                continue
            }
            set kind [master_of $gate]
            if {[regexp {^(INV|NAND2|NOR2)x} $kind]} {
                set flip 1
            } elseif {[regexp {^(BUF|AND2|OR2)x} $kind]} {
                set flip 0
            } else {
                continue
            }
            set output [[$gate getFirstOutput] getNet]
            set output_parity [expr {($parity + $flip) % 2}]
            if {[reaches_read_gates $output]} {
                lappend load_candidates [list $output $output_parity]
            }
            lappend next_frontier [list $output $output_parity]
        }
    }
    set frontier $next_frontier
}
# Where the data gates take both the load and its complement, both nets are
# found, and the one with even parity from QN is the load itself.
set load_candidates [lsort -unique $load_candidates]
set true_loads [lsearch -all -inline -index 1 $load_candidates 0]
if {[llength $load_candidates] == 2 && [llength $true_loads] == 1} {
    set load_candidates $true_loads
}
if {[llength $load_candidates] != 1} {
    utl::error FLW 986 "metal_patch: [llength $load_candidates] nets from cmd_write's QN load ans_rdata\[2:0\]"
}
lassign [lindex $load_candidates 0] load parity
if {$parity == 1} {
    set inverted ""
    foreach net [through_repeaters $load] {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match INV* [master_of [$iterm getInst]]]
                && [before_buffers $net] eq $load} {
                set inverted [[[$iterm getInst] getFirstOutput] getNet]
            }
        }
    }
    if {$inverted eq ""} {
        utl::error FLW 992 "metal_patch: the read load's complement [$load getName] drives no inverter"
    }
    set load $inverted
}

# Address decode of revision 1: addr[7:3] == 0 (the map's range). The
# widest AND gate of the netlist on these QN nets alone is taken, and spare
# AND2s beside the read data add the bits that it leaves out.
set upper_bits [lmap bit {3 4 5 6 7} {set address_n($bit)}]
set mapped     ""
set covered    {}
foreach net $upper_bits {
    foreach iterm [$net getITerms] {
        set gate [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^AND[2-5]x} [master_of $gate]]} {
            continue
        }
        set inputs [lsort -unique [input_nets $gate]]
        set outside 0
        foreach input $inputs {
            if {[lsearch -exact $upper_bits $input] < 0} {
                set outside 1
            }
        }
        if {!$outside && [llength $inputs] > [llength $covered]} {
            set mapped  [[$gate getFirstOutput] getNet]
            set covered $inputs
        }
    }
}
if {$mapped eq ""} {
    utl::error FLW 987 "metal_patch: no AND gate on the QN of cmd_addr\[7:3\] alone"
}
foreach net $upper_bits {
    if {[lsearch -exact $covered $net] < 0} {
        set mapped [gate and2 [centre [find_inst {u_ring.cmd_addr\[3\]$*}]] decode_[llength $::used] [list A $mapped B $net]]
    }
}
utl::info FLW 994 "metal_patch: cmd_addr\[7:3\] decode from an AND of [llength $covered] bits and [expr {5 - [llength $covered]}] spare AND2s"

# ============================================================================
# Counter logic
# ============================================================================

# Each event register's QN (the event's complement) reaches its counter's
# logic and its chain's next flop. The counter's side moves behind
# OR2(QN, FREEZE), so a frozen counter sees no event; the chain keeps QN.
# The OR2 is taken beside the counter's logic: the event registers stand by
# the events' sources, and an OR2 there put the long wire on the FREEZE
# side as well, 250 ps late at SS. FREEZE itself is taken at the centre of
# the four counters, since an OR2 120 um from it was still 87 ps late.
proc logic_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
            continue
        }
        if {[string match BUF* [master_of $inst]]} {
            set below [[$inst getFirstOutput] getNet]
            set inner [logic_loads $below]
            if {[llength $inner] == 0} {
                continue
            } elseif {[llength $inner] == [llength [$below getITerms]] - 1} {
                lappend loads $iterm
            } else {
                lappend loads {*}$inner
            }
        } elseif {[string match INV* [master_of $inst]]} {
            # An inverter whose loads lead to scan inputs alone is part of
            # the chain. One that also drives logic is a load, and the scan
            # branches behind it are noted, so that FREEZE does not reach
            # them: gated with it, chain 5 shifted one bit in four wrong
            # (run 066).
            set below [[$inst getFirstOutput] getNet]
            set inner [logic_loads $below]
            if {[llength $inner] == 0} {
                continue
            }
            set scan {}
            foreach other [$below getITerms] {
                if {[$other isOutputSignal]} {
                    continue
                }
                set next [$other getInst]
                if {[[$other getMTerm] getName] eq "SI"} {
                    lappend scan $other
                } elseif {[regexp {^(BUF|INV)} [master_of $next]]
                          && [llength [logic_loads [[$next getFirstOutput] getNet]]] == 0} {
                    lappend scan $other
                }
            }
            if {[llength $scan] > 0} {
                dict set ::scan_behind [$inst getName] $scan
            }
            lappend loads $iterm
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}


# The logic loads of each event register and their centre
set scan_behind {}
set event_loads {}
set centres {}
foreach event {hit miss abort busy} {
    set flop [find_inst "u_csr.${event}_seen\$*"]
    set loads [logic_loads [pin_net $flop QN]]
    if {[llength $loads] == 0} {
        utl::error FLW 989 "metal_patch: [$flop getName] reaches no logic"
    }
    set xs {}
    set ys {}
    foreach iterm $loads {
        lassign [centre [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    dict set event_loads $event $loads
    dict set centres $event [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                                 [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    if {$event in {hit busy}} {
        dict set centres $event [centre $flop]
    }
}

# highest routing level of a net's wire
proc top_level {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set level 0
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_PATH} {
            set level [expr {max($level, [[$decoder getLayer] getRoutingLevel])}]
        }
    }
    return $level
}

proc scan_loads {net} {
    return [lmap iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "SI"} continue
        set iterm
    }]
}

# ============================================================================
# Clock and scan of a spare flop
# ============================================================================

# the clock source of a register: core_clk through buffers alone, or a gate
proc free_running {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} {
            return [expr {[[lindex [$net getBTerms] 0] getName] eq "core_clk"}]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![regexp {^(BUF|CKINV|INV)} [master_of $driver]]} {
            return 0
        }
        set net [lindex [input_nets $driver] 0]
    }
    return 0
}

# span of a net's pins, um
proc span {net} {
    set boxes {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
    return [expr {double($x1 - $x0 + $y1 - $y0) / $::dbu}]
}

set chains {}
set handle [open $::env(XCC_METAL_CHAINS_IN)]
while {[gets $handle line] >= 0} {
    lassign $line chain name
    if {$chain < 15} {
        lappend chains [list $chain $name]
    }
}
close $handle

# A spare flop goes into the core chain ahead of the nearest free-running
# chain flop whose scan input comes from within 10 um, and takes that flop's
# clock leaf and scan enable. A short scan net is routed on the lower
# layers, and only it is rerouted. The successor is an SDFHx1 like the
# spares: with its neighbours' wires kept, the router found no access point
# on the scan input of an SDFHx2 (DRT-0073).
set successors {}
proc clock_and_chain {flop output} {
    lassign [centre $flop] x y
    set best ""
    foreach entry $::chains {
        set inst [dict get $::instances [string map {\\ ""} [lindex $entry 1]]]
        lassign [centre $inst] cx cy
        set distance [expr {hypot($cx - $x, $cy - $y)}]
        if {($best eq "" || $distance < [lindex $best 0]) && [string match SDFHx1_* [master_of $inst]]
            && [free_running $inst]
            && [span [pin_net $inst SI]] <= 10.0 && ![dict exists $::successors [$inst getName]]
            && [top_level [pin_net $inst CLK]] <= 4 && [top_level [pin_net $inst SE]] <= 4} {
            set best [list $distance $inst [lindex $entry 0]]
        }
    }
    lassign $best distance successor chain
    set scan_in [pin_net $successor SI]
    hook $flop CLK [pin_net $successor CLK]
    hook $flop SE  [pin_net $successor SE]
    hook $flop SI  $scan_in
    # A successor more than 10 um away takes its scan input from a spare
    # buffer beside the flop, so that the wire to it does not load the
    # flop's output: the late BUSY flop, 22 um from its successor, drove
    # 10 fF with a 160 ps edge and missed setup at SS by 9.5 ps (run 065).
    if {$distance > 10 * $::dbu} {
        set output [gate buf [centre $flop] "[$flop getName]_scan" [list A $output]]
    }
    hook $successor SI $output
    dict set ::successors [$successor getName] [$flop getName]
    utl::info FLW 988 "metal_patch: [$flop getName] joins chain $chain ahead of [$successor getName],\
        [format %.1f [expr {$distance / $::dbu}]] um away"
}

# A new load of a net with wire above M4 would move that wire, so it takes
# the nearest copy of the net behind buffers or inverter pairs whose wire
# stays at or below M4, else a spare inverter on such a complement, where
# there is one, else the net's driver through a spare buffer.
proc low_copy {net place} {
    set reached [list $net]
    for {set index 0} {$index < [llength $reached]} {incr index} {
        set current [lindex $reached $index]
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[string match BUF* [master_of $inst]]} {
                lappend reached [[$inst getFirstOutput] getNet]
            } elseif {[string match INV* [master_of $inst]]} {
                foreach second [[[$inst getFirstOutput] getNet] getITerms] {
                    set pair [$second getInst]
                    if {[$second isInputSignal] && [string match INV* [master_of $pair]]} {
                        lappend reached [[$pair getFirstOutput] getNet]
                    }
                }
            }
        }
    }
    if {[top_level $net] <= 4} {
        return $net
    }
    set best ""
    foreach copy $reached {
        if {[top_level $copy] > 4} {
            continue
        }
        set distance [distance [driver_of $copy] $place]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $copy]
        }
    }
    if {$best ne ""} {
        return [lindex $best 1]
    }

    # else a spare inverter beside the place, on the nearest complement
    # behind one inverter whose wire stays at or below M4
    foreach copy $reached {
        foreach iterm [$copy getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match INV* [master_of $inst]]} {
                continue
            }
            set complement [[$inst getFirstOutput] getNet]
            if {[top_level $complement] > 4} {
                continue
            }
            set distance [distance $inst $place]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $complement]
            }
        }
    }
    if {$best eq ""} {
        return [driver_tap $net $place]
    }
    if {![dict exists $::regenerated [$net getName]]} {
        dict set ::regenerated [$net getName] \
            [gate inv $place [$net getName]_low [list A [lindex $best 1]]]
    }
    return [dict get $::regenerated [$net getName]]
}
set regenerated {}

# Failing all copies, the net's driver moves to a new net, at or below M4,
# and a spare buffer beside it drives the old net. The driver's cut gives
# the buffer's output a landing to join, and the new net carries the new
# load.
proc driver_tap {net place} {
    set output [$net getFirstOutput]
    set inst [$output getInst]
    set tap [odb::dbNet_create $::block [$net getName]_tap]
    $tap setSigType SIGNAL
    hook $inst [[$output getMTerm] getName] $tap
    set buffer [take buf [centre $inst]]
    hook $buffer A $tap
    hook $buffer Y $net
    return $tap
}

# ============================================================================
# FREEZE register
# ============================================================================

# FREEZE is held in spare flops beside the counters' logic. The counters lie
# up to 120 um apart, and a single flop's FREEZE, through one inverter and
# 90 um of wire, reached the furthest counter's OR2 100 ps late at SS. Each
# counter takes the nearest flop, free or a copy within 5 um that a counter
# of the same polarity holds, so only two counters whose logic lies
# together share one: a copy 16.5 um away left the MISSES carry 54 ps late
# (run 058). The MISSES and ABORTS copies are taken beside their OR2, which
# is taken first beside the counter's logic.
proc distance {inst place} {
    lassign [centre $inst] x y
    lassign $place px py
    return [expr {hypot($x - $px, $y - $py)}]
}

set copies {}
set copy_of {}
foreach event {abort hit busy miss} {
    set place [dict get $centres $event]
    if {$event in {miss abort}} {
        set counter_or2($event) [take or2 $place]
        set place [centre $counter_or2($event)]
    }
    set owner ""
    set nearest ""
    foreach flop [dict get $free flop] {
        set d [distance $flop $place]
        if {$nearest eq "" || $d < $nearest} {
            set nearest $d
        }
    }
    dict for {other copy} $copies {
        set d [distance [lindex $copy 0] $place]
        if {($nearest eq "" || $d < $nearest) && $d < 5 * $dbu
            && ($event in {miss abort}) == ($other in {miss abort})} {
            set nearest $d
            set owner $other
        }
    }
    if {$owner ne ""} {
        dict set copy_of $event $owner
        utl::info FLW 991 "metal_patch: the $event counter shares the $owner counter's FREEZE flop,\
            [format %.1f [expr {$nearest / $dbu}]] um away"
        continue
    }
    set flop [take flop $place]
    set flop_n [odb::dbNet_create $block freeze_n_$event]
    $flop_n setSigType SIGNAL
    hook $flop QN $flop_n
    dict set copies $event [list $flop $flop_n]
    dict set copy_of $event $event
}
# The copies that only MISSES and ABORTS use load the complement of the next
# value, so their QN is FREEZE itself and their OR2 needs no inverter: with
# one, the MISSES carry still missed setup at SS by 38 ps (run 058). The
# copy of the HITS counter feeds the CSR's own logic.
set inverted {}
foreach event {miss abort} {
    set owner [dict get $copy_of $event]
    if {$owner ni [list [dict get $copy_of hit] [dict get $copy_of busy]]} {
        lappend inverted $owner
    }
}
lassign [dict get $copies [dict get $copy_of hit]] main_flop freeze_n
set place [centre $main_flop]

# the true FREEZE of a copy, from an inverter beside it
proc freeze_true {owner} {
    lassign [dict get $::copies $owner] flop flop_n flop_true
    if {$flop_true eq ""} {
        set flop_true [gate inv [centre $flop] freeze_$owner [list A $flop_n]]
        dict set ::copies $owner [list $flop $flop_n $flop_true]
    }
    return $flop_true
}

# next FREEZE = strobe ? wdata[2] : FREEZE AND NOT reset
set strobe_n [gate inv  $place freeze_strobe_n [list A $strobe]]
set kept     [gate nor2 $place freeze_kept [list A $freeze_n B [low_copy [pin_net $reset_flop QN] $place]]]
set wdata2   [gate inv  $place freeze_wdata2 [list A [low_copy [pin_net $wdata2_flop QN] $place]]]
set next     [gate ao22 $place freeze_next [list A1 $strobe A2 $wdata2 B1 $strobe_n B2 $kept]]
# The AO22 drives the first copy, and a buffer (an inverter for a copy that
# loads the complement) beside it each other copy:
# driving four copies over 120 um, it gave their D pins a 430 ps slew at SS.
# A copy more than 100 um away takes a second buffer halfway, since one
# buffer over 185 um of M2 to M4 gave 340 ps at its D pin (limit 320).
dict for {event copy} $copies {
    lassign $copy flop flop_n
    if {$flop eq $main_flop} {
        hook $flop D $next
        clock_and_chain $flop $flop_n
        continue
    }
    if {$event in $inverted} {
        set driven [gate inv $place freeze_next_n_$event [list A $next]]
        dict set copies $event [list $flop $flop_n $flop_n]
    } else {
        set driven [gate buf $place freeze_next_$event [list A $next]]
    }
    lassign [centre $flop] x y
    lassign $place px py
    if {abs($x - $px) + abs($y - $py) > 100 * $dbu} {
        set halfway [list [expr {($x + $px) / 2}] [expr {($y + $py) / 2}]]
        set driven [gate buf $halfway freeze_next_${event}_far [list A $driven]]
    }
    hook $flop D $driven
    clock_and_chain $flop $flop_n
}

# ============================================================================
# Event counters
# ============================================================================

# Fetches and abort records are taken at the ports, so their registers hold
# the event in the cycle in which it counts, behind OR2(QN, FREEZE). DONE and
# BUSY answers are taken one stage ahead of the ports. Each gets a second
# register, a spare flop beside the event register, and a NAND2 of its QN
# (the event) and FREEZE's complement, which takes the first register's place
# at the head of the long wire to the counter. The long wire and its loads
# stay as they are: a join on a net above M4 in the crowded counter logic
# made the router move wires of that net and its neighbours on M5 to M7.
#   - Where the register's own net stays at or below M4 and feeds one
#     buffer, the NAND2 drives that buffer, and scan inputs behind the
#     buffer move to the register's net.
#   - Otherwise, where the register's net itself is the long wire or feeds
#     the logic without a buffer, the register and its scan successor move
#     to a new net, and the NAND2 drives the register's old net.
# Where the loads sit on one net, behind the register's own buffer, the OR2
# takes that net, so the long wire keeps its buffer.
foreach event {hit miss abort busy} {
    set loads [dict get $event_loads $event]
    set parents [lsort -unique [lmap iterm $loads {$iterm getNet}]]
    set register [find_inst "u_csr.${event}_seen\$*"]
    set output [pin_net $register QN]
    if {[llength $parents] == 1} {
        set event_n [lindex $parents 0]
    } else {
        set event_n $output
    }
    set owner [dict get $copy_of $event]
    if {$event in {miss abort}} {
        set freeze [freeze_true $owner]
        set gated [gate_on $counter_or2($event) ${event}_counted_n [list A $event_n B $freeze]]
        foreach iterm $loads {
            hook [$iterm getInst] [[$iterm getMTerm] getName] $gated
        }
        # scan branches behind a gated inverter keep the ungated value
        foreach iterm $loads {
            set name [[$iterm getInst] getName]
            if {![dict exists $scan_behind $name]} {
                continue
            }
            set place [centre [$iterm getInst]]
            set ungated [gate inv $place ${event}_scan_n [list A [low_copy $event_n $place]]]
            foreach branch [dict get $scan_behind $name] {
                hook [$branch getInst] [[$branch getMTerm] getName] $ungated
            }
        }
        continue
    }

    set place [centre $register]
    set late_flop [take flop $place]
    set late [odb::dbNet_create $block ${event}_late]
    $late setSigType SIGNAL
    hook $late_flop QN $late
    set freeze_n_copy [lindex [dict get $copies $owner] 1]
    set buffers [lmap iterm [$output getITerms] {
        if {[$iterm isOutputSignal] || ![string match BUF* [master_of [$iterm getInst]]]} continue
        $iterm getInst
    }]
    if {[top_level $output] <= 4 && [llength $buffers] == 1 && $event_n ne $output
        && [before_buffers $event_n] eq $output} {
        set buffer [lindex $buffers 0]
        hook $late_flop D $output
        foreach iterm [scan_loads [[$buffer getFirstOutput] getNet]] {
            hook [$iterm getInst] SI $output
        }
        set gated [gate nand2 $place ${event}_counted_n [list A $late B $freeze_n_copy]]
        hook $buffer A $gated
    } else {
        set head [odb::dbNet_create $block ${event}_seen_n]
        $head setSigType SIGNAL
        foreach iterm [scan_loads $output] {
            hook [$iterm getInst] SI $head
        }
        foreach buffer $buffers {
            set behind [[$buffer getFirstOutput] getNet]
            if {[llength [scan_loads $behind]] == [llength [$behind getITerms]] - 1} {
                hook $buffer A $head
            }
        }
        hook $register QN $head
        hook $late_flop D $head
        set nand [take nand2 $place]
        hook $nand A $late
        hook $nand B $freeze_n_copy
        hook $nand Y $output
    }
    clock_and_chain $late_flop $late
}

set record [open $::env(XCC_METAL_CHAINS) w]
set handle [open $::env(XCC_METAL_CHAINS_IN)]
while {[gets $handle line] >= 0} {
    set name [string map {\\ ""} [lindex $line 1]]
    dict for {successor flop} $successors {
        if {[string map {\\ ""} $successor] eq $name} {
            puts $record "[lindex $line 0] $flop"
        }
    }
    puts $record $line
}
close $handle
close $record

# ============================================================================
# Read data
# ============================================================================

# Each ans_rdata bit loads load ? read value : itself. The new terms go
# behind that choice:
#   bit 0 AND NOT (load AND ID)       the revision byte's bit 0 falls
#   bit 1 OR (load AND ID)            and its bit 1 rises
#   bit 2 OR (load AND CONTROL AND FREEZE)
# The address terms are formed first, so the load passes three gates at most.
set place $read_place
set address0 [low_copy $address_n(0) $place]
set lower  [gate ao21 $place read_high_zero [list A1 [low_copy $mapped $place] A2 [low_copy $address_n(2) $place]]]
set low1   [gate ao22 $place read_bit1_zero [list A1 $lower A2 [low_copy $address_n(1) $place]]]
set id_select [gate and2 $place read_id_select [list A $low1 B $address0]]
set control_frozen [gate nor2 $place read_control_frozen [list A $address0 B $freeze_n]]
set control_select [gate and2 $place read_control_select [list A $low1 B $control_frozen]]
set id_n   [gate nand2 $place read_id_n [list A $load B $id_select]]
set id     [gate inv $place read_id [list A $id_n]]

set data0 [pin_net $read_flop(0) D]
set data1 [pin_net $read_flop(1) D]
set data2 [pin_net $read_flop(2) D]
set new0 [gate and2 $place read_data0 [list A $data0 B $id_n]]
set new1 [gate or2 $place read_data1 [list A $data1 B $id]]
set new2_n [gate aoi21 $place read_data2_n [list A1 $load A2 $control_select B $data2]]
set new2 [gate inv $place read_data2 [list A $new2_n]]
hook $read_flop(0) D $new0
hook $read_flop(1) D $new1
hook $read_flop(2) D $new2

# ============================================================================
# Record
# ============================================================================

set report [open $::env(REPORTS_DIR)/metal_patch.txt w]
puts $report "# spare cells used: name cell x_um y_um"
foreach inst $used {
    lassign [$inst getLocation] x y
    puts $report [format "%s %s %.3f %.3f" [$inst getName] [master_of $inst] [expr {double($x) / $dbu}] \
                      [expr {double($y) / $dbu}]]
}
puts $report "# pin changes: pin old_net new_net"
foreach change $changes {
    puts $report [join $change " "]
}
close $report

set handle [open $::env(XCC_METAL_NETS) w]
puts $handle [join [lsort [dict keys $changed]] "\n"]
close $handle

utl::info FLW 990 "metal_patch: [llength $used] spares used, [llength $changes] pin changes, [dict size $changed] nets changed"
write_db $::env(XCC_METAL_ODB)
