#!/usr/bin/env bash
# Full sign-off of one part of the level (PART=main, the default, or
# PART=compact): layout to GDS, the sign-off command, then the project's own
# checks of what the command does not measure.
set -uo pipefail
cd "$(dirname "$0")/.."

export PART=${PART:-main}
settings=$(make -s --no-print-directory part-settings) || { echo "signoff.sh: no settings for part $PART"; exit 2; }
eval "$settings"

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

signoff_full() {
  signoff run "$SIGNOFF_CONFIG" --out "$SIGNOFF_DIR/full" > "$SIGNOFF_DIR/full.log" 2>&1
  local status=$?
  grep -v '^        note' "$SIGNOFF_DIR/full.log" | tail -40
  [ $status -eq 0 ] && tail -1 "$SIGNOFF_DIR/full.log" | grep -q "SIGNOFF PASS"
}

echo "=== part $PART: $DESIGN_JSON in $BUILD_DIR, $SIGNOFF_CONFIG into $SIGNOFF_DIR"
mkdir -p "$SIGNOFF_DIR"
step layout make finish
step equivalence make equivalence-final
step frozen-pins make frozen-pins
step signoff signoff_full
step port-clocks make port-clocks
step rast-link-tree python3 scripts/rast_link.py --build "$BUILD_DIR" --stage 4_cts --out "$BUILD_DIR/reports/rast_link_4_cts.rst"
step rast-link-final python3 scripts/rast_link.py --build "$BUILD_DIR" --stage 6_final --spef "$SIGNOFF_DIR/full/parasitics/SS.spef" \
  --min-slack 20 --out "$BUILD_DIR/reports/rast_link_6_final.rst"
step sram-clocks make sram-clocks
step sram-clocks-faults make sram-clocks-faults
step scan-shift make scan-shift
step reset-x-check make xcheck
step reset-x-check-netlist make xcheck XCHECK_NETLIST="$BUILD_DIR/final/tsu.v"
step utilization make utilization
step spare-report make spare-report
step spare-faults make spare-faults
step vt-mix python3 scripts/vt_mix.py --def "$BUILD_DIR/final/tsu.def"
step leakage python3 scripts/leakage.py --netlist "$BUILD_DIR/final/tsu.v" --link "$BUILD_DIR/reports/5_3_recover.rpt" \
  --log "$SIGNOFF_DIR/leakage.log"
step worst-paths make worst-paths
step worst-paths-faults make worst-paths-faults
step power-groups make power-groups POWER_DETAIL="view_stage output_stage"
step power-groups-faults make power-groups-faults
step power-budget make power-budget
step power-budget-faults make power-budget-faults
step idle-power make idle-power
step idle-power-faults make idle-power-faults
step eco-candidates make eco-candidates
step eco-candidates-faults make eco-candidates-faults
step handoff make handoff
step gds-digest make gds-digest
step gds-digest-faults make gds-digest-faults

echo
if [ $failed -gt 0 ]; then
  echo "failed steps: ${failed_steps[*]}"
fi
echo "part $PART: $SECONDS s in all"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
