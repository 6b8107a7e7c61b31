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

# make exports the main part's folders and flow settings when it runs this
# script, and each part below must take its own.
unset PART BUILD_DIR NETLIST
for name in $(sed -nE 's/^(export +)?([A-Z][A-Z0-9_]*) *[:?]?=.*/\2/p' flow/config.mk flow/part_*.mk); do
  unset "$name"
done

mkdir -p build/ci
step tool-names tools/check_names.sh
step tool-names-faults tools/check_names_faults.sh build/ci/check-names-faults
step model python3 -m unittest -q model.test_model
step seed-table python3 model/gen_recip_table.py --check
step design-descriptions python3 scripts/design_depth.py design_compact.json --same-as design.json
step design-descriptions-faults python3 tests/cases/design_depth_faults.py --scratch build/ci/design-depth-faults
step function signoff_step build/ci/function --only lock,design,bench,coverage,mutants
step compact-function signoff_step --config signoff/tsu-compact.toml build/ci/compact-function --only lock,design,bench
step reset-x-check make xcheck
step reset-x-check-compact make xcheck PART=compact
step own-mutants make own-mutants

# Both parts to global placement, each with its own outline and pins
for part in main compact; do
  eval "$(make -s --no-print-directory part-settings PART=$part)"
  step "flow-$part" make ci-flow PART=$part
  step "equivalence-$part" make equivalence PART=$part
  step "early-$part" signoff_step --config "$SIGNOFF_CONFIG" "build/ci/early-$part" --early "$BUILD_DIR/3_1_gplace.def"
  step "floorplan-self-test-$part" env PART=$part python3 scripts/check_floorplan.py --def "$BUILD_DIR/3_1_gplace.def" \
    --stage gplace --self-test
  step "frozen-pins-$part" make frozen-pins PART=$part FROZEN_PINS_DEF="$BUILD_DIR/3_1_gplace.def"
done

echo
if [ $failed -gt 0 ]; then
  echo "failed steps: ${failed_steps[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
