# ============================================================================
# synth.tcl : bit-level netlist of one RTL copy for the proof
# ============================================================================
# gatesyn tools/mutant/synth.tcl OUT.gates.v THREADS SOURCES..

lassign $argv out_file threads
set sources [lrange $argv 2 end]

set_thread_count $threads

# ============================================================================
# Libraries
# ============================================================================

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty $lib_dir/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
foreach macro {fakeram7_64x256 fakeregfile_128x64 fakeram7_2048x39} {
    read_liberty $lib_dir/$macro.lib
}

# ============================================================================
# Registers and reading
# ============================================================================

# Every register keeps its name, so that the two copies pair by name. Values
# that the language leaves open are fixed alike in both copies.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -undefined fixed -top xcc {*}$sources

# ============================================================================
# Bit-level netlist
# ============================================================================

# The netlist is taken before any optimisation on bits, so each register
# keeps the logic of its RTL.
synthesize -provable -unknowns keep -dump blast=$out_file -stop_after blast
