#!/usr/bin/env bash
# ============================================================================
# run_tests.sh : the project's test command, one make target per step
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

steps=("$@")
if [ ${#steps[@]} -eq 0 ]; then
  steps=(bench-signoff bench-signoff-rev2 place check-floorplan equiv early test-flow-checks)
fi

passed=0
failed=0
failures=()

for step in "${steps[@]}"; do
  echo "==== $step"
  start=$(date +%s)
  if make --no-print-directory "$step"; then
    passed=$((passed + 1))
    echo "==== $step: PASS ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    failures+=("$step")
    echo "==== $step: FAIL ($(( $(date +%s) - start )) s)"
  fi
done

[ $failed -eq 0 ] || echo "failed steps: ${failures[*]}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
