#!/bin/bash
# ============================================================================
# flow_checks.sh : the flow's checks fail on planted faults
# ============================================================================
# usage: tests/flow_checks.sh FLOW_DIR, from the project's root

flow=$1
work=$flow/tests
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

# A receive pin moved to the east edge
tests/def_edit.py "$flow/placed.def" "$work/pin_moved.def" move-pin rx0_req_valid
expect_miss pin_moved "MISS  pin sides: .*rx0_req_valid" \
    make -s check-floorplan-on FLOORPLAN_DEF="$flow/floorplan.def" DEF="$work/pin_moved.def"

# An exception on a port that the design lacks
expect_miss unmatched "constraint matches nothing: get_ports rx2_req_valid" \
    make -s check-placed-on DEF="$flow/placed.def" SDC=tests/cases/xcc_unmatched.sdc

# An output without a delay
expect_miss unconstrained "MISS check_setup" \
    make -s check-placed-on DEF="$flow/placed.def" SDC=tests/cases/xcc_unconstrained.sdc

# One directory SRAM placed on the other
directories=($(grep -o -- '- [^ ]* fakeram7_2048x39 ' "$flow/placed.def" | awk '{print $2}'))
tests/def_edit.py "$flow/placed.def" "$work/macro_stacked.def" stack-macro "${directories[0]}" "${directories[1]}"
expect_miss macro_stacked "MISS macro .* overlaps" \
    make -s check-placed-on DEF="$work/macro_stacked.def" SDC=constraints/xcc_func.sdc

# VSS cut off from the cells
tests/def_edit.py "$flow/placed.def" "$work/supply_dropped.def" drop-supply VSS
expect_miss supply_dropped "MISS supply pin .* is not on a GROUND net" \
    make -s check-placed-on DEF="$work/supply_dropped.def" SDC=constraints/xcc_func.sdc

# An inferred clock gate's test enable taken off the scan_en tree
tests/def_edit.py "$flow/placed.def" "$work/gate_enable_detached.def" detach-pin 'clockgate$_1' SE
expect_miss gate_enable_detached "MISS  scan_en tree: .* of [0-9]* clock gate test enables" \
    make -s check-floorplan-on FLOORPLAN_DEF="$flow/floorplan.def" DEF="$work/gate_enable_detached.def"

# A spare gate's input taken off its cluster's tie-low net
tests/def_edit.py "$flow/placed.def" "$work/spare_detached.def" detach-pin spare_07_nand2 A
expect_miss spare_detached "MISS  spare cells: spare_07_nand2/A is not on spare_07_low" \
    make -s check-floorplan-on FLOORPLAN_DEF="$flow/floorplan.def" DEF="$work/spare_detached.def"

# A spare cell left free to move
tests/def_edit.py "$flow/placed.def" "$work/spare_unfixed.def" unfix spare_07_xor2
expect_miss spare_unfixed "MISS  spare cells: spare_07_xor2 is PLACED" \
    make -s check-floorplan-on FLOORPLAN_DEF="$flow/floorplan.def" DEF="$work/spare_unfixed.def"

# A functional flop's clock pin taken off the clock: only spares may be unclocked
tests/def_edit.py "$flow/placed.def" "$work/flop_unclocked.def" detach-pin 'core_rst_q$_DFF_P_' CLK
expect_miss flop_unclocked "MISS register clock pin core_rst_q.* has no clock" \
    make -s check-placed-on DEF="$work/flop_unclocked.def" SDC=constraints/xcc_func.sdc

# The global route for detailing one track over on M4, or its table cut off.
# The clean table is that of run 036's routing stage.
sed -e 's/^\(M4 .*\)0 \/  0 \/  0$/\11 \/  0 \/  1/' -e 's/^\(Total .*\)0 \/  0 \/  0$/\11 \/  0 \/  1/' \
    tests/cases/route_overflow.log > "$work/route_overflow_m4.txt"
expect_miss route_overflow_m4 "check_overflow: FAIL, the global route for detailing is 1 tracks over" \
    python3 scripts/check_overflow.py "$work/route_overflow_m4.txt"
grep -v '^route_overflow: end' tests/cases/route_overflow.log > "$work/route_overflow_cut.txt"
expect_miss route_overflow_cut "check_overflow: FAIL, the final global route's table .* is cut off" \
    python3 scripts/check_overflow.py "$work/route_overflow_cut.txt"
python3 scripts/check_overflow.py tests/cases/route_overflow.log > "$work/route_overflow_clean.log" 2>&1 \
    || { echo "FAIL  route_overflow_clean: the check failed on the clean table"; failed=1; }

exit $failed
