#!/usr/bin/env bash
# Full sign-off of the level: layout to GDS, the sign-off command, then the
# project's own checks of what the command does not measure.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failed_steps=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: passed"
  else
    failed=$((failed + 1))
    failed_steps+=("$name")
    echo "=== $name: FAILED"
  fi
}

signoff_full() {
  signoff run signoff/tsu.toml --out build/signoff/full > build/signoff/full.log 2>&1
  local status=$?
  grep -v '^        note' build/signoff/full.log | tail -40
  [ $status -eq 0 ] && tail -1 build/signoff/full.log | grep -q "SIGNOFF PASS"
}

mkdir -p build/signoff
step layout make finish
step equivalence make equivalence-final
step frozen-pins make frozen-pins
step signoff signoff_full
step port-clocks make port-clocks
step rast-link-tree python3 scripts/rast_link.py --stage 4_cts --out build/tsu/reports/rast_link_4_cts.rst
step rast-link-final python3 scripts/rast_link.py --stage 6_final --spef build/signoff/full/parasitics/SS.spef --min-slack 20 --out build/tsu/reports/rast_link_6_final.rst
step sram-clocks make sram-clocks
step sram-clocks-faults make sram-clocks-faults
step scan-shift make scan-shift
step reset-x-check make xcheck
step reset-x-check-netlist make xcheck XCHECK_NETLIST=build/tsu/final/tsu.v
step utilization make utilization
step spare-report make spare-report
step spare-faults make spare-faults
step vt-mix python3 scripts/vt_mix.py --def build/tsu/final/tsu.def
step leakage python3 scripts/leakage.py --netlist build/tsu/final/tsu.v --link build/tsu/reports/5_3_recover.rpt --log build/signoff/leakage.log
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
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
