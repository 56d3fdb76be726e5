# ============================================================================
# synth.tcl : gatesyn synthesis of xcc
# ============================================================================
# gatesyn tools/synth.tcl OUT_DIR SDC SOURCES..

lassign $argv out_dir sdc_file
set sources [lrange $argv 2 end]

set_thread_count 8

# ============================================================================
# Libraries
# ============================================================================

# Slow corner, every threshold that the flow places. The standard cells come
# first because the first library sets the units (ps, fF). The SRAM views,
# typical only and in ns, come last.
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

# DFFHQx4 has no scan twin, so flops map to DFFHQN, which the floorplan swaps
# for SDFH. Flops with asynchronous controls, falling-edge flops and latches
# have no scan form either, and the platform bars its narrow cells.
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# Each constant output gets its own tie cell, so that the scan flow can take
# scan_out off its tie without touching other nets.
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# ============================================================================
# Registers
# ============================================================================

# Every register of the RTL keeps its name and its polarity, so that the
# equivalence check and the scan flow pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ============================================================================
# Design
# ============================================================================

# XCC_SYNTH_DEFINES selects the revision (XCC_REV2=1 for revision 2)
set defines {}
if {[info exists ::env(XCC_SYNTH_DEFINES)]} {
    foreach define $::env(XCC_SYNTH_DEFINES) {
        lappend defines -define $define
    }
}

read_rtl -top xcc {*}$defines {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

# ============================================================================
# Clock gating
# ============================================================================

# Register banks that load under an enable get an ICG of the kit in place of
# the hold multiplexer, down to single bits: a gated flop that holds draws
# about 0.02 uW against 1.2 uW clocked, and the gate 0.36 uW (run 020). The
# gate's SE pin comes out tied low; the floorplan's scan swap joins it to
# scan_en, so that shift clocks every flop.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 1

synthesize -stages $out_dir/stages

# ============================================================================
# Results
# ============================================================================

write_netlist $out_dir/xcc.v
write_hints $out_dir/hints
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
