#!/bin/bash
# ============================================================================
# own_checks.sh : the own sign-off checks fail on planted faults
# ============================================================================
# usage: tests/own_checks.sh FLOW_DIR [CHAINS], from the project's root, after
# make finish; the ECO's folder takes the base's chain file

flow=$1
work=$flow/tests
chains=${2:-$flow/orfs/reports/asap7/xcc/base/scan_chains.txt}
mkdir -p "$work"
failed=0

# the check must fail and name the fault
expect_miss() {
    local name=$1 pattern=$2
    shift 2
    if "$@" > "$work/$name.log" 2>&1; then
        echo "FAIL  $name: the check passed"
        failed=1
    elif ! grep -q -- "$pattern" "$work/$name.log"; then
        echo "FAIL  $name: the check failed without naming the fault ($pattern)"
        failed=1
    else
        echo "pass  $name: $(grep -m1 -- "$pattern" "$work/$name.log")"
    fi
}

# The clock pin of a directory SRAM taken off its net
sed -e 's/( u_dir\.u_half0\.u_macro clk )//' "$flow/final.def" > "$work/sram_clock_detached.def"
expect_miss sram_clock_detached "MISS  clocked pins at SS: .*u_dir.u_half0.u_macro/clk" \
    make -s FLOW_DIR="$flow" check-clock-tree-on DEF="$work/sram_clock_detached.def" CORNER=SS

# Every RVT cell swapped for its SLVT twin
sed -e 's/_ASAP7_75t_R /_ASAP7_75t_SL /' "$flow/final.v" > "$work/all_slvt.v"
expect_miss all_slvt "MISS  SLVT share" \
    tclsh scripts/slvt_share.tcl "$work/all_slvt.v"

# abt_valid left without a driver
tests/netlist_edit.py "$flow/final.v" "$work/abt_valid_undriven.v" cut-output abt_valid
expect_miss abt_valid_undriven "abt_valid unknown" \
    make -s FLOW_DIR="$flow" sim-reset-x-on NETLIST="$work/abt_valid_undriven.v"

# One flop of chain 3 reading a constant in place of its scan input
flop=$(awk '$1 == 3 {count++; if (count == 100) {print $2; exit}}' "$chains")
tests/netlist_edit.py "$flow/final.v" "$work/chain_broken.v" tie-scan-input "$flop"
expect_miss chain_broken "chain 3 of .* bits wrong" \
    make -s FLOW_DIR="$flow" sim-scan-shift-on NETLIST="$work/chain_broken.v" CHAINS="$chains"

# The test enable of one inferred clock gate held low, as synthesis leaves it
gate=$(grep -o -m1 'ICGx1_ASAP7_75t_R \\clockgate\$_[0-9]*' "$flow/final.v" | awk '{print $2}')
tests/netlist_edit.py "$flow/final.v" "$work/gate_test_enable_low.v" tie-test-enable "$gate"
expect_miss gate_test_enable_low "chain .* bits wrong" \
    make -s FLOW_DIR="$flow" sim-scan-shift-on NETLIST="$work/gate_test_enable_low.v" CHAINS="$chains"

exit $failed
