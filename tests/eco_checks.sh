#!/bin/bash
# ============================================================================
# eco_checks.sh : the ECO's own checks fail on planted faults
# ============================================================================
# usage: tests/eco_checks.sh BASE_DIR ECO_DIR, from the project's root, after
# make eco

base=$1
eco=$2
work=$eco/tests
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

# A data regfile moved onto the tag regfile below it
tests/def_edit.py "$eco/final.def" "$work/macro_moved.def" stack-macro \
    'u_xpipe.g_bank\[0\].g_half\[0\].u_data.u_macro' u_xpipe.u_tag0.u_macro
expect_miss macro_moved "MISS  macro u_xpipe.g_bank" \
    scripts/check_eco.py "$base/final.def" "$work/macro_moved.def"

# One flop under a new name, as if added
sed -e 's/^\(\s*- \)u_arb\.pushes2\$_SDFF_PP0_ /\1u_arb.pushes2_copy /' "$eco/final.def" > "$work/flop_added.def"
expect_miss flop_added "MISS  flop u_arb.pushes2_copy is new" \
    scripts/check_eco.py "$base/final.def" "$work/flop_added.def"

# A receive pin moved to the east edge
tests/def_edit.py "$eco/final.def" "$work/rx_pin_moved.def" move-pin rx0_req_valid
expect_miss rx_pin_moved "MISS  pin rx0_req_valid" \
    scripts/check_eco.py "$base/final.def" "$work/rx_pin_moved.def"

# A dma_ pin taken off the east edge
tests/def_edit.py "$eco/final.def" "$work/dma_pin_off_edge.def" move-pin dma_fill_ret
expect_miss dma_pin_off_edge "MISS  pin dma_fill_ret: at x" \
    scripts/check_eco.py "$base/final.def" "$work/dma_pin_off_edge.def"

# The ECO's goal counting one base cell fewer than the base has
python3 -c 'import re, sys; print(re.sub(r"/ (\d+)\"$", lambda m: f"/ {int(m[1]) - 1}\"", open(sys.argv[1]).read(), flags=re.M), end="")' \
    signoff/xcc_eco.toml > "$work/goal_count.toml"
expect_miss goal_count "MISS  goal: counts" \
    scripts/check_eco.py "$base/final.def" "$eco/final.def" "$work/goal_count.toml"

# The base's constraints, with the receive budget at 42%
expect_miss rx_budget_42 "MISS rx0_req_valid at 42.00% of the period" \
    make -s check-eco-budget-on DEF="$eco/final.def" SDC=constraints/xcc_func.sdc

# The clock tree, SLVT share and netlist simulations on the ECO's netlist
tests/own_checks.sh "$eco" "$base/orfs/reports/asap7/xcc/base/scan_chains.txt" || failed=1

exit $failed
