# ============================================================================
# size_by_unit.tcl : cells and flops of xcc by unit
# ============================================================================
# gatesyn tools/size_by_unit.tcl OUT_DIR SDC SOURCES..

lassign $argv out_dir sdc_file
set sources [lrange $argv 2 end]

set_thread_count 4

# ============================================================================
# Libraries and registers, as in synth.tcl
# ============================================================================

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram7_64x256 fakeregfile_128x64 fakeram7_2048x39} {
    read_liberty $lib_dir/$macro.lib
}

set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* *x1p*_ASAP7* *xp*_ASAP7*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ============================================================================
# Design
# ============================================================================

# By default the logic is optimised over the unit borders as in the flat
# run, and each cell is then given to a module, so the totals equal those of
# synth.tcl. Logic that the optimiser merges across a border stays in the top
# level. XCC_BORDERS=sealed builds each unit in place with nothing crossing
# its ports, which keeps some registers that the flat run removes.
set borders across
if {[info exists ::env(XCC_BORDERS)]} {
    set borders $::env(XCC_BORDERS)
}
switch $borders {
    across  { set_keep_hierarchy -all -across }
    sealed  { set_keep_hierarchy -all -in_place }
    default { error "XCC_BORDERS must be across or sealed, not $borders" }
}

set parameters {}
if {[info exists ::env(XCC_OUTSTANDING_MISSES)]} {
    set parameters [list -parameter OUTSTANDING_MISSES=$::env(XCC_OUTSTANDING_MISSES)]
}

read_rtl -top xcc {*}$parameters {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

synthesize

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt

# ============================================================================
# Count by unit
# ============================================================================

# A unit is an instance of the top level. The macros count as cells, not as
# flops, as in report_results.
set flop_names {}
foreach cell [all_registers -cells -edge_triggered] {
    if {![get_property $cell is_macro]} {
        dict set flop_names [get_full_name $cell] 1
    }
}

set cell_count {}
set flop_count {}
foreach cell [get_cells -hierarchical *] {
    set name [get_full_name $cell]
    set unit (top)
    regexp {^([^/]+)/} $name -> unit
    dict incr cell_count $unit
    dict incr flop_count $unit 0
    if {[dict exists $flop_names $name]} {
        dict incr flop_count $unit
    }
}

set cell_total 0
set flop_total 0
foreach unit [dict keys $cell_count] {
    incr cell_total [dict get $cell_count $unit]
    incr flop_total [dict get $flop_count $unit]
}

# The units must add up to the totals of report_results.
set results [open $out_dir/results.txt]
set text [read $results]
close $results
if {![regexp -line {^cells (\d+)$} $text -> cells_reported] ||
    ![regexp -line {^registers (\d+)$} $text -> flops_reported]} {
    error "no cell or register count in $out_dir/results.txt"
}
if {$cell_total != $cells_reported || $flop_total != $flops_reported} {
    error "units add up to $cell_total cells and $flop_total flops,\
           against $cells_reported and $flops_reported in results.txt"
}

set report [open $out_dir/units.txt w]
puts $report [format "%-14s %8s %8s" unit cells flops]
foreach unit [lsort [dict keys $cell_count]] {
    puts $report [format "%-14s %8d %8d" $unit [dict get $cell_count $unit] [dict get $flop_count $unit]]
}
puts $report [format "%-14s %8d %8d" total $cell_total $flop_total]
close $report
