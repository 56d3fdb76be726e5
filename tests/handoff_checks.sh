#!/bin/bash
# ============================================================================
# handoff_checks.sh : the hand-off read-back fails on planted faults
# ============================================================================
# usage: tests/handoff_checks.sh HANDOFF_DIR BASE_DEF [WORK_DIR], from the
# project's root, after make handoff

handoff=$1
base_def=$2
work=${3:-$handoff/tests}
rm -rf "$work"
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

# A copy of the base's folder, as links but for the planted view
planted_folder() {
    local folder=$work/$1
    mkdir -p "$folder"
    for view in "$handoff"/xcc/*; do
        ln -s "$(realpath "$view")" "$folder/$(basename "$view")"
    done
    echo "$folder"
}

# tx0_rsp_valid moved 0.288 um up the east edge in the LEF
folder=$(planted_folder lef_pin_moved)
rm "$folder/xcc.lef"
awk '/^  PIN tx0_rsp_valid$/ {inside = 1}
     inside && $1 == "RECT" {$3 += 0.288; $5 += 0.288; $0 = "        " $0}
     /^  END tx0_rsp_valid$/ {inside = 0}
     {print}' "$handoff/xcc/xcc.lef" > "$folder/xcc.lef"
make -s check-handoff-timing-on HANDOFF="$folder" SDC=constraints/xcc_func.sdc \
    READBACK="$work/lef_pin_moved_readback" HANDOFF_CHECK_CORNERS=SS > "$work/lef_pin_moved_timing.log" 2>&1
expect_miss lef_pin_moved "MISS  tx0_rsp_valid: LEF" \
    scripts/check_handoff.py lef "$base_def" "$work/lef_pin_moved_readback/model_SS/lef_pins.txt"

# The fast corner's Liberty in place of the slow one's
folder=$(planted_folder liberty_wrong_corner)
rm "$folder/xcc_SS.lib"
ln -s "$(realpath "$handoff/xcc/xcc_FF.lib")" "$folder/xcc_SS.lib"
make -s check-handoff-timing-on HANDOFF="$folder" SDC=constraints/xcc_func.sdc \
    READBACK="$work/liberty_wrong_corner_readback" HANDOFF_CHECK_CORNERS=SS > "$work/liberty_wrong_corner_timing.log" 2>&1
expect_miss liberty_wrong_corner "MISS  SS" \
    scripts/check_handoff.py arcs "$work/liberty_wrong_corner_readback" SS

# tx0_rsp_valid moved 0.288 um up the east edge in the ECO's pin file
awk -F '\t' 'BEGIN {OFS = "\t"} $1 == "tx0_rsp_valid" {$6 = sprintf("%.3f", $6 + 0.288)} {print}' \
    "$handoff/xcc_eco/xcc_pins.tsv" > "$work/tx_pin_moved.tsv"
expect_miss tx_pin_moved "MISS  tx0_rsp_valid" \
    scripts/check_handoff.py pins "$handoff/xcc/xcc_pins.tsv" "$work/tx_pin_moved.tsv"

# a dma_ pin moved 0.288 um in the metal revision's pin file
awk -F '\t' 'BEGIN {OFS = "\t"} $1 == "dma_mreq_valid" {$6 = sprintf("%.3f", $6 + 0.288)} {print}' \
    "$handoff/xcc_metal/xcc_pins.tsv" > "$work/metal_pin_moved.tsv"
expect_miss metal_pin_moved "MISS  dma_mreq_valid" \
    scripts/check_handoff.py same-pins "$handoff/xcc_eco/xcc_pins.tsv" "$work/metal_pin_moved.tsv"

exit $failed
