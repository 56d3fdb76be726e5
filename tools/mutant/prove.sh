#!/usr/bin/env bash
# ============================================================================
# prove.sh : equivalence proof of the victim-bit mutant
# ============================================================================
# tools/mutant/prove.sh OUT_DIR [PATCH]
set -euo pipefail
cd "$(dirname "$0")/../.."

out_dir=$1
patch_file=${2:-tools/mutant/victim_bit.patch}
threads=${THREADS:-3}
budget=${BUDGET:-3600}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

rm -rf "$out_dir"
mkdir -p "$out_dir/rtl" "$out_dir/job/in/hints"
out_dir=$(realpath "$out_dir")

# ============================================================================
# Mutated copy of the RTL
# ============================================================================

cp rtl/*.sv "$out_dir/rtl/"
patch --quiet --no-backup-if-mismatch "$out_dir/rtl/xcc_miss.sv" "$patch_file"
diff rtl/xcc_miss.sv "$out_dir/rtl/xcc_miss.sv" > "$out_dir/change.diff" || true

golden_files="rtl/xcc_pkg.sv $(ls rtl/*.sv | grep -v xcc_pkg.sv | tr '\n' ' ')"
mutant_files=$(echo "$golden_files" | sed "s#rtl/#$out_dir/rtl/#g")

# ============================================================================
# Bit-level netlists of both copies
# ============================================================================

gatesyn tools/mutant/synth.tcl "$out_dir/golden.gates.v" "$threads" $golden_files \
    > "$out_dir/golden_synth.log" 2>&1 || { tail -20 "$out_dir/golden_synth.log"; exit 1; }
gatesyn tools/mutant/synth.tcl "$out_dir/mutant.gates.v" "$threads" $mutant_files \
    > "$out_dir/mutant_synth.log" 2>&1 || { tail -20 "$out_dir/mutant_synth.log"; exit 1; }

python3 tools/mutant/prepare.py "$out_dir/golden.gates.v" "$out_dir/mutant.gates.v" \
    tools/mutant/invariants.lec "$out_dir/job/in"

# ============================================================================
# Equivalence check
# ============================================================================

# The checker refuses a path through a link and inputs in its own folder.
libraries="['$lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib'"
for macro in fakeram7_64x256 fakeregfile_128x64 fakeram7_2048x39; do
    libraries="$libraries, '$lib_dir/$macro.lib'"
done
sed -e "s|@LIBERTY_FILES@|$libraries]|" -e "s|@THREADS@|$threads|" -e "s|@BUDGET@|$budget|" \
    tools/mutant/job.yaml > "$out_dir/job/job.yaml"

cd "$out_dir/job"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep 'Verdict' run.log | tail -1
exit $status
