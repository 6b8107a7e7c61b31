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
step signoff signoff_full
step port-clocks make port-clocks
step sram-clocks make sram-clocks
step scan-shift make scan-shift
step reset-x-check make xcheck
step reset-x-check-netlist make xcheck XCHECK_NETLIST=build/tsu/final/tsu.v
step utilization make utilization
step spare-report make spare-report
step spare-faults make spare-faults
step vt-mix python3 scripts/vt_mix.py --def build/tsu/final/tsu.def
step leakage python3 scripts/leakage.py --netlist build/tsu/final/tsu.v --log build/signoff/leakage.log
step handoff make handoff
step gds-digest make gds-digest
step gds-digest-faults make gds-digest-faults

# Release 1.3: the empty-box cull on the base just built, in metal alone
eco=build/empty-box
eco_make=(ECO_DIR=$eco ECO_CHANGE=eco/empty_box.chg)
eco_spefs=build/signoff/empty-box/parasitics
step eco-vectors make eco-vectors
step eco-mutants make eco-mutants
step eco-synthesis make eco-synth
step eco-change-file make eco-derive-check
step eco-derive-refusals make eco-derive-faults
step eco-layout make empty-box
step eco-checks make empty-box-check
step eco-base-differs make empty-box-differs
step eco-slack make empty-box-slack
step eco-port-clocks make port-clocks BUILD_DIR=$eco PORT_CLOCKS_SPEF_DIR=$eco_spefs
step eco-sram-clocks make sram-clocks BUILD_DIR=$eco PORT_CLOCKS_SPEF_DIR=$eco_spefs
step eco-scan-shift make scan-shift SCAN_NETLIST=$eco/final/tsu.v
step eco-reset-x-check-netlist make xcheck XCHECK_NETLIST=$eco/final/tsu.v
step eco-utilization python3 scripts/utilization.py --def $eco/final/tsu.def
step eco-spare-report make spare-report-eco "${eco_make[@]}"
step eco-spare-faults make spare-faults-eco "${eco_make[@]}" SPARE_SCRATCH=build/spare-faults-eco
step eco-vt-mix python3 scripts/vt_mix.py --def $eco/final/tsu.def
step eco-leakage python3 scripts/leakage.py --netlist $eco/final/tsu.v --log build/signoff/eco-leakage.log
step eco-handoff make handoff BUILD_DIR=$eco HANDOFF_DB=metal_eco.odb HANDOFF_SCRATCH=build/handoff-scratch-eco
step eco-handoff-lef cmp build/tsu/handoff/tsu.lef $eco/handoff/tsu.lef

echo
if [ $failed -gt 0 ]; then
  echo "failed steps: ${failed_steps[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
