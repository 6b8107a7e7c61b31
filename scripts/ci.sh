#!/usr/bin/env bash
# Checks run on every landing; each step is a make target or a sign-off run.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failed_steps=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failed_steps+=("$name")
    echo "=== $name: FAILED after $((SECONDS - start)) s"
  fi
}

# A sign-off run passes only with a PARTIAL verdict (--only and --early leave checks out).
signoff_step() {
  local config=signoff/tsu.toml
  if [ "$1" = "--config" ]; then
    config=$2
    shift 2
  fi
  local out=$1
  shift
  signoff run "$config" "$@" --out "$out" > "$out.log" 2>&1
  local status=$?
  tail -25 "$out.log"
  [ $status -eq 0 ] && tail -1 "$out.log" | grep -q "SIGNOFF PARTIAL"
}

mkdir -p build/ci
step tool-names tools/check_names.sh
step tool-names-faults tools/check_names_faults.sh build/ci/check-names-faults
step model python3 -m unittest -q model.test_model
step seed-table python3 model/gen_recip_table.py --check
step function signoff_step build/ci/function --only lock,design,bench,coverage,mutants
step reset-x-check make xcheck
step own-mutants make own-mutants
step flow make ci-flow
step equivalence make equivalence
step early signoff_step build/ci/early --early build/tsu/3_1_gplace.def
step floorplan-self-test python3 scripts/check_floorplan.py --def build/tsu/3_1_gplace.def --stage gplace --self-test
step frozen-pins python3 scripts/frozen_pins.py check --def build/tsu/3_1_gplace.def --pins flow/frozen_pins.txt --self-test

echo
if [ $failed -gt 0 ]; then
  echo "failed steps: ${failed_steps[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
