# ============================================================================
# macros.tcl : SRAM placement of xcc from the data flow
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

# instances of a master, by name
proc instances_of {master} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend names [$inst getName]
        }
    }
    return [lsort -dictionary $names]
}

proc master_size {master} {
    set cell [[ord::get_db] findMaster $master]
    set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$cell getWidth] / double($dbu)}] [expr {[$cell getHeight] / double($dbu)}]]
}

# Macro origins go on 0.432 um in x (sites and M5 tracks) and 0.048 um in y,
# so that the pins on M4 sit on tracks. x rounds west and y north, which
# keeps the macros at the east and south edges inside the core. An offset
# in x may follow.
proc place_on_grid {name x y orientation {x_offset 0.0}} {
    set x [expr {floor($x / 0.432 + 1e-6) * 0.432 + $x_offset}]
    set y [expr {ceil($y / 0.048 - 1e-6) * 0.048}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# ============================================================================
# Directory: two 2048x39 in a band along the east edge
# ============================================================================

# Both stand upright, flush with the south and east edges of the core, pins
# facing west. The channel between them holds the east one's wiring and hold
# buffers, with rows of 14 um between the halos, since shorter rows get no tap.
set directory_channel 18.144
lassign [master_size fakeram7_2048x39] directory_width directory_height
set directories [instances_of fakeram7_2048x39]
if {[llength $directories] != 2} {
    utl::error FLW 911 "macros: [llength $directories] directory SRAMs, not 2"
}
set directory_east [expr {$core_right - $directory_width}]
set directory_west [expr {$directory_east - $directory_channel - $directory_width}]
place_on_grid [lindex $directories 0] $directory_east $core_bottom R0
place_on_grid [lindex $directories 1] $directory_west $core_bottom R0
set directory_west [[[$block findInst [lindex $directories 1]] getBBox] xMin]
set directory_west [expr {$directory_west / double($dbu)}]

# ============================================================================
# Exchange tags and data: ten 128x64 in two facing columns
# ============================================================================

# The columns face each other across the logic channel of S3 to S6, pins
# inward (west column mirrored). Each column has a tag regfile at its south
# end, next to the login SRAM, and two ways of data above it, each way's two
# regfiles as neighbours (their names sort next to each other). The
# regfiles block M1 to M4, so the gaps between them are the only places
# where M2 and M4 cross a column. Without them the traffic across the east
# column ran over the M6 capacity (run 010). With clock gates down to single
# bits, the upper gaps of the east column ran one or two tracks over at
# global route with 3.5 um (run 023), and one track over with 4 um (run
# 024), so the gaps were 4.5 um. With the spare cells in place the top gap
# ran two tracks over again (release 1.2), so the two upper gaps are 5 um
# and the two lower ones, which never ran over, 4 um. The column reaches to
# 2 um under the core's top, the halo, and its tag regfile stays 0.8 um clear
# of the login SRAM's halo.
set logic_channel 28.08
set slot_gaps     {5.0 5.0 4.0 4.0}
set north_gap     2.0
lassign [master_size fakeregfile_128x64] regfile_width regfile_height
set tags {}
set data {}
foreach name [instances_of fakeregfile_128x64] {
    if {[string match -nocase *tag* $name]} {
        lappend tags $name
    } else {
        lappend data $name
    }
}
if {[llength $tags] != 2 || [llength $data] != 8} {
    utl::error FLW 912 "macros: [llength $tags] tag and [llength $data] data regfiles, not 2 and 8"
}

set pair_width [expr {2 * $regfile_width + $logic_channel}]
set west_column [expr {$core_left + ($directory_west - $core_left - $pair_width) / 2.0}]
set east_column [expr {$west_column + $regfile_width + $logic_channel}]
set west_stack [concat [lrange $data 0 3] [lindex $tags 0]]
set east_stack [concat [lrange $data 4 7] [lindex $tags 1]]

# On the grid, the east column's pins lie on M5 tracks. The router then
# reaches every pin of the column by a via from one M5 track, and these
# short (1,500 markers in one run). Half an M5 pitch puts the pins between
# tracks, as the mirrored west column's are, and they are reached on M4.
set off_track 0.024

set y [expr {$core_top - $north_gap}]
for {set slot 0} {$slot < 5} {incr slot} {
    set y [expr {$y - $regfile_height - ($slot > 0 ? [lindex $slot_gaps [expr {$slot - 1}]] : 0.0)}]
    place_on_grid [lindex $west_stack $slot] $west_column $y MY
    place_on_grid [lindex $east_stack $slot] $east_column $y R0 $off_track
}

# ============================================================================
# Login contexts: one 64x256 at the south end of the channel
# ============================================================================

# flush south, under the channel, pins west
lassign [master_size fakeram7_64x256] login_width login_height
set logins [instances_of fakeram7_64x256]
if {[llength $logins] != 1} {
    utl::error FLW 913 "macros: [llength $logins] login SRAMs, not 1"
}
set channel_centre [expr {$west_column + $regfile_width + $logic_channel / 2.0}]
place_on_grid [lindex $logins 0] [expr {$channel_centre - $login_width / 2.0}] $core_bottom R0

# ============================================================================
# Halos
# ============================================================================

# 2 um on every side
foreach master {fakeram7_2048x39 fakeregfile_128x64 fakeram7_64x256} {
    foreach name [instances_of $master] {
        set_macro_halo -macro_name $name -halo {2 2}
    }
}
