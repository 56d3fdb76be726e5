#!/bin/bash
# ============================================================================
# fault_tests.sh : the port-fault tests at every size and revision
# ============================================================================
# usage: tests/fault_tests.sh [--fault PATCH] [COMMIT], from the project's
# root. The RTL is taken from COMMIT (default: the working tree) and the
# bench from the working tree. Each of logout_entry, abort_stall,
# reset_ready, reset_command, logout_loop, reinstall and victim_refetch runs
# alone at 8, 16 and 24 miss entries and at revisions 1 and 2. With --fault
# the patch is applied to each copy of the RTL, to show which tests catch
# it. The script prints one line a run and exits 1 if any run fails.

fault=
if [ "${1:-}" = "--fault" ]; then
    fault=$2
    shift 2
    [ -f "$fault" ] || { echo "FAIL  no fault patch $fault"; exit 1; }
fi
commit=${1:-}
work=build/fault_tests/${commit:-tree}${fault:+-$(basename "$fault" .patch)}
jobs=4
tests=(logout_entry abort_stall reset_ready reset_command logout_loop reinstall victim_refetch)
period=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
mapfile -t sources < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))")

rm -rf "$work"
mkdir -p "$work"

# ----------------------------------------------------------------------------
# Build, one folder per size and revision
# ----------------------------------------------------------------------------

# The entry count is the top's parameter default, and the reference model
# takes it from a define. The clock gate gets a latch model of its own.
build() {
    local revision=$1 entries=$2
    local dir=$work/r$revision-m$entries
    local defines="-DXCC_OUTSTANDING_MISSES=$entries"
    local files=()
    mkdir -p "$dir/rtl"
    if [ -n "$commit" ]; then
        git archive "$commit" rtl | tar -x -C "$dir" || return 1
    else
        cp -r rtl/. "$dir/rtl/"
    fi
    if [ -n "$fault" ]; then
        patch -s -p1 -d "$dir" < "$fault" > "$dir/patch.log" 2>&1 || return 1
    fi
    sed -i "s/parameter int OUTSTANDING_MISSES = 16/parameter int OUTSTANDING_MISSES = $entries/" "$dir/rtl/xcc.sv"
    grep -q "OUTSTANDING_MISSES = $entries" "$dir/rtl/xcc.sv" || return 1
    for model in "$dir"/rtl/models/*.v; do
        echo "\`include \"$PWD/$model\""
    done > "$dir/models.sv"
    cat >> "$dir/models.sv" <<'EOM'
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic CLK, input logic ENA, input logic SE);
  logic enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
EOM
    [ "$revision" = 2 ] && defines="$defines -DXCC_REV2"
    for source in "${sources[@]}"; do
        files+=("$dir/$source")
    done
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --Mdir "$dir/obj" --top-module xcc_tb -o bench \
        $defines -j $jobs "$dir/models.sv" "${files[@]}" tb/xcc_ref.sv tb/xcc_tb.sv > "$dir/build.log" 2>&1
}

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# A run passes only with the bench's PASS line; a time-out, a crash or a
# missing verdict fails it.
status=0
for revision in 1 2; do
    for entries in 8 16 24; do
        dir=$work/r$revision-m$entries
        if ! build $revision $entries; then
            echo "FAIL  build  revision $revision, $entries entries (see $dir/build.log)"
            status=1
            continue
        fi
        for test in "${tests[@]}"; do
            timeout 300 "$dir/obj/bench" +test=$test +period_ns=$period > "$dir/$test.log" 2>&1
            if grep -q '^BENCH PASS$' "$dir/$test.log"; then
                verdict=PASS
            else
                verdict=FAIL
                status=1
            fi
            first=$(grep -m1 '^ERROR' "$dir/$test.log" | cut -c1-160)
            echo "$verdict  $test  revision $revision, $entries entries  $first"
        done
    done
done
exit $status
