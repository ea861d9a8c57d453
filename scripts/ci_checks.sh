#!/usr/bin/env bash
# ------------------------------------------------------------------
# ci_checks.sh   Checks run on every landing
# ------------------------------------------------------------------
# Run from the repository root. The function checks and the core flow
# run side by side; the early sign-off of both levels follows the flow.
# Every step is a pass or a fail, and the last line counts them.

set -uo pipefail

out=build/ci
mkdir -p "$out"
passed=0
failed=0

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@" >"$out/$name.log" 2>&1; then
    echo "PASS $name"
    return 0
  fi
  echo "FAIL $name (last lines of $out/$name.log)"
  tail -n 25 "$out/$name.log"
  return 1
}

count() {
  if [ "$1" -eq 0 ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
}

# ------------------------------------------------------------------
# Model and vectors
# ------------------------------------------------------------------
step model_tests python3 tests/test_model.py; count $?
step vectors python3 -m model.gen_cases --check; count $?
step antenna_self_test python3 scripts/antenna_gds.py --self-test --out build/ci/antenna_self_test; count $?

# ------------------------------------------------------------------
# Function and flow, side by side
# ------------------------------------------------------------------
(
  step lock signoff lock; echo $? >"$out/lock.rc"
  step core_function signoff run signoff/veneer_core.toml --only lock,design,bench,mutants,coverage \
    --out build/ci/signoff_core_function; echo $? >"$out/core_function.rc"
  step chip_function signoff run signoff/veneer_chip.toml --only lock,design,bench \
    --out build/ci/signoff_chip_function; echo $? >"$out/chip_function.rc"
  step four_state scripts/four_state_sim.sh --out build/ci/four_state; echo $? >"$out/four_state.rc"
  step soft_reset_proof scripts/soft_reset_proof.sh --out build/ci/soft_reset_proof; echo $? >"$out/soft_reset_proof.rc"
) >"$out/function.out" 2>&1 &
function_pid=$!

step core_flow make ci-flow; count $?
step early make early; count $?

wait "$function_pid"
cat "$out/function.out"
for name in lock core_function chip_function four_state soft_reset_proof; do
  rc=$(cat "$out/$name.rc" 2>/dev/null || echo 1)
  count "$rc"
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
