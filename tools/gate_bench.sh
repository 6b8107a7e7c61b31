#!/usr/bin/env bash
# Clock gating testbench in Poppy, on the design of a design.json (the tree's or a patched copy's), run from the project root (see tools/README.rst)
set -uo pipefail

design=design.json
work=build/gate-bench
seeds="1 2"
period=
threads=2
timeout=120

while [ $# -gt 0 ]; do
  case "$1" in
    --design) design=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --seeds) seeds=$2; shift 2 ;;
    --period) period=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --timeout) timeout=$2; shift 2 ;;
    *) echo "gate_bench.sh: FAIL, unknown option $1"; exit 2 ;;
  esac
done

fail() {
  echo "gate_bench.sh: FAIL, $*"
  exit 1
}

command -v poppy >/dev/null || fail "poppy is not installed"
command -v python3 >/dev/null || fail "python3 is not installed"
for needed in "$design" tb/tsu_gate_tb.sv sim/ICGx1_ASAP7_75t_R.v sim/fakeregfile_128x64.v; do
  [ -f "$needed" ] || fail "missing $needed"
done

if [ -z "$period" ]; then
  period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design") \
    || fail "$design gives no clock period"
fi
mapfile -t sources < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
[ ${#sources[@]} -gt 0 ] || fail "$design lists no sources"
for source in "${sources[@]}"; do
  [ -f "$source" ] || fail "missing source $source"
done

# The queue depth reaches the RTL as the description's define.
depth_define=$(python3 scripts/design_depth.py "$design" --define) || fail "$design gives no queue depth"

rm -rf "$work"
mkdir -p "$work"
{
  echo "$depth_define"
  printf '%s\n' "${sources[@]}"
  echo sim/ICGx1_ASAP7_75t_R.v
  echo sim/fakeregfile_128x64.v
  echo tb/tsu_gate_tb.sv
} > "$work/files.f"

# Registers start at 0, in two states as in the sign-off runs, so that an
# unreset register's unknown start is left to the reset check (xcheck.sh) and
# does not show here as a gate that passed on an unknown enable.
failed=0
for seed in $seeds; do
  log="$work/seed$seed.log"
  start=$SECONDS
  timeout "$timeout" poppy sim -f "$work/files.f" --top tsu_gate_tb --seed "$seed" --timescale 1ns/1ps --x-initial 0 \
    --threads "$threads" "+seed=$seed" "+period_ns=$period" > "$log" 2>&1
  status=$?
  # The simulator may close with a summary of its warnings, so its own lines
  # do not count as the run's last line.
  last=$(grep -v '^\s*$' "$log" | grep -v '^poppy: ' | tail -n 1)
  echo "gate_bench.sh: seed $seed at $period ns, $((SECONDS - start)) s: $last"
  if [ $status -eq 124 ]; then
    echo "gate_bench.sh: seed $seed did not end within $timeout s"
    failed=1
  elif [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -Eq 'BENCH FAIL|ERROR|[Ee]rror:' "$log"; then
    grep -m 3 -E 'ERROR|[Ee]rror' "$log"
    failed=1
  fi
done

[ $failed -eq 0 ] || fail "see the logs in $work"
echo "gate_bench.sh: PASS, every clock gate of $design followed its rule"
