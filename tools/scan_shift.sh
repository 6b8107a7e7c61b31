#!/usr/bin/env bash
# Scan shift simulation of a layout netlist in Poppy, run from the project root (see tools/README.rst)
set -uo pipefail

netlist=build/tsu/final/tsu.v
flow_log=build/tsu/logs/3_1_gplace.log
work=build/scan-sim/shift
chains=
seed=1
threads=4
timeout=600

while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) netlist=$2; shift 2 ;;
    --flow-log) flow_log=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --chains) chains=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --timeout) timeout=$2; shift 2 ;;
    *) echo "scan_shift.sh: FAIL, unknown option $1"; exit 2 ;;
  esac
done

fail() {
  echo "scan_shift.sh: FAIL, $*"
  exit 1
}

command -v poppy >/dev/null || fail "poppy is not installed"
command -v python3 >/dev/null || fail "python3 is not installed"
for needed in "$netlist" tb/scan_shift_tb.sv sim/fakeregfile_128x64.v scripts/scan_chains.py scripts/cell_models.sh; do
  [ -f "$needed" ] || fail "missing $needed"
done

rm -rf "$work"
mkdir -p "$work"
scripts/cell_models.sh "$work/cells" > "$work/models.txt" || fail "the cell models were not found"
mapfile -t models < "$work/models.txt"
models+=(sim/fakeregfile_128x64.v)

# Chain table
if [ -z "$chains" ]; then
  trace_flags=()
  if [ "$flow_log" != none ]; then
    [ -f "$flow_log" ] || fail "missing $flow_log (give --flow-log none to skip the comparison)"
    trace_flags+=(--flow-log "$flow_log")
  fi
  python3 scripts/scan_chains.py "$netlist" --models "${models[@]}" "${trace_flags[@]}" \
    --json "$work/chains.json" --plusargs "$work/chains.args" || fail "the chains of $netlist do not trace"
  chains=$work/chains.args
else
  [ -f "$chains" ] || fail "missing chain table $chains"
  echo "scan_shift.sh: chain table taken from $chains, not traced"
fi

# Simulation
{
  echo "-nospecify"
  printf '%s\n' "${models[@]}"
  echo "$netlist"
  echo tb/scan_shift_tb.sv
  cat "$chains"
  echo "+seed=$seed"
} > "$work/files.f"

start=$SECONDS
timeout "$timeout" poppy sim -f "$work/files.f" --top scan_shift_tb --seed "$seed" --threads "$threads" \
  > "$work/sim.log" 2>&1
status=$?
grep -E '^scan_shift:' "$work/sim.log"
echo "scan_shift.sh: simulation took $((SECONDS - start)) s, log in $work/sim.log"
if [ $status -eq 124 ]; then
  fail "the simulation did not end within $timeout s"
fi
if [ $status -ne 0 ]; then
  tail -n 20 "$work/sim.log" | grep -v '^scan_shift:'
  fail "the simulator exited $status"
fi
grep -q '^scan_shift: PASS' "$work/sim.log" || fail "no PASS line in $work/sim.log"
echo "scan_shift.sh: PASS, $netlist shifts through all chains"
