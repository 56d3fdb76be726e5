#!/bin/bash
# ============================================================================
# freeze_mutants.sh : FREEZE mutants of revision 2 against the bench
# ============================================================================
# usage: tests/freeze_mutants.sh [PATCH ...], from the project's root; without
# arguments it takes every tests/cases/freeze_*.patch

work=build/mutants
jobs=4
patches=("$@")
if [ ${#patches[@]} -eq 0 ]; then
    patches=(tests/cases/freeze_*.patch)
fi
mkdir -p "$work"

design() {
    python3 -c "import json, sys; d = json.load(open('design_rev2.json')); print($1)"
}

mapfile -t runs < <(design "'\n'.join(d['bench']['plusargs'])")
mapfile -t sources < <(design "'\n'.join(d['files'])")
period=$(design "d['clocks'][0]['period_ns']")

# ----------------------------------------------------------------------------
# Build, as the sign-off bench check builds it
# ----------------------------------------------------------------------------

# The kit's clock gate is given a latch model of its own, because the RTL
# instantiates the cell.
build() {
    local dir=$1 files=()
    for model in rtl/models/*.v; do
        echo "\`include \"$PWD/$model\""
    done > "$dir/models.sv"
    cat >> "$dir/models.sv" <<'EOF'
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic CLK, input logic ENA, input logic SE);
  logic enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF
    for source in "${sources[@]}"; do
        files+=("$dir/$source")
    done
    verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
        -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$dir/obj" --cc --main --exe \
        --prefix Vbench --top-module xcc_tb -o bench --x-initial unique --x-assign unique --output-groups 4 \
        --output-split-cfuncs 1000 -DXCC_REV2 -I"$dir/rtl" -Itb "$dir/models.sv" "${files[@]}" \
        tb/xcc_ref.sv tb/xcc_tb.sv > "$dir/build.log" 2>&1 &&
    make -s -C "$dir/obj" -f Vbench.mk -j $jobs OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= >> "$dir/build.log" 2>&1
}

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# Each run leaves a signature: its verdict, or how it ended without one, and
# its error lines.
run_one() {
    local dir=$1 run=$2 name=${2#+}
    timeout 300 "$dir/obj/bench" +verilator+seed+1 $run +period_ns=$period > "$dir/run.$name.log" 2>&1
    local status=$?
    {
        if [ $status -eq 124 ]; then
            echo "hang: no end within 300 s"
        elif grep -q "^BENCH \(PASS\|FAIL\)$" "$dir/run.$name.log"; then
            grep "^BENCH \(PASS\|FAIL\)$" "$dir/run.$name.log" | tail -1
        else
            echo "crash: exit $status without a verdict"
        fi
        grep "^ERROR" "$dir/run.$name.log"
    } > "$dir/run.$name.sig"
}
export -f run_one
export period

run_all() {
    printf '%s\n' "${runs[@]}" | xargs -P $jobs -I{} bash -c 'run_one "$0" "$1"' "$1" {}
}

prepare() {
    local dir=$1
    rm -rf "$dir"
    mkdir -p "$dir"
    cp -r rtl "$dir/rtl"
}

# ----------------------------------------------------------------------------
# Unchanged RTL
# ----------------------------------------------------------------------------

base=$work/base
prepare "$base"
if ! build "$base"; then
    echo "FAIL  the unchanged RTL does not build ($base/build.log)"
    exit 1
fi
run_all "$base"
for run in "${runs[@]}"; do
    name=${run#+}
    verdict=$(head -1 "$base/run.$name.sig")
    case $verdict in
        "BENCH PASS"|"BENCH FAIL") echo "base  $name: $verdict" ;;
        *) echo "FAIL  unchanged RTL, $name: $verdict"; exit 1 ;;
    esac
done

# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------

# A mutant is caught when some run's signature differs from the unchanged
# RTL's: a run that fails or hangs where that one passes, or fails with
# other errors.
failed=0
for patch in "${patches[@]}"; do
    mutant=$(basename "$patch" .patch)
    dir=$work/$mutant
    prepare "$dir"
    if ! patch -s -p1 -d "$dir" < "$patch" > "$dir/patch.log" 2>&1; then
        echo "FAIL  $mutant: the patch does not apply ($dir/patch.log)"
        failed=1
        continue
    fi
    if ! build "$dir"; then
        echo "FAIL  $mutant: does not build ($dir/build.log)"
        failed=1
        continue
    fi
    run_all "$dir"
    caught=""
    for run in "${runs[@]}"; do
        name=${run#+}
        if ! cmp -s "$base/run.$name.sig" "$dir/run.$name.sig"; then
            first=$(diff "$base/run.$name.sig" "$dir/run.$name.sig" | grep -m1 "^>" | cut -c3-)
            caught="$caught$name: ${first:-a line of the unchanged RTL missing}"$'\n'
        fi
    done
    if [ -n "$caught" ]; then
        echo "caught    $mutant, $(echo "$caught" | grep -c .) runs; $(echo "$caught" | head -1)"
    else
        echo "SURVIVED  $mutant"
        failed=1
    fi
done

exit $failed
