#!/usr/bin/env bash
# Idle window of a layout netlist in Poppy, with its activity dump, run from the project root (see tools/README.rst)
set -uo pipefail

netlist=build/tsu/final/tsu.v
work=build/idle-sim
window_start_ps=400000
window_cycles=4000
seed=1
threads=4
timeout=1800

while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) netlist=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --window-start-ps) window_start_ps=$2; shift 2 ;;
    --window-cycles) window_cycles=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --timeout) timeout=$2; shift 2 ;;
    *) echo "idle_sim.sh: FAIL, unknown option $1"; exit 2 ;;
  esac
done

fail() {
  echo "idle_sim.sh: FAIL, $*"
  exit 1
}

command -v poppy >/dev/null || fail "poppy is not installed"
for needed in "$netlist" tb/idle_tb.sv sim/fakeregfile_128x64.v scripts/cell_models.sh; do
  [ -f "$needed" ] || fail "missing $needed"
done

rm -rf "$work"
mkdir -p "$work"
scripts/cell_models.sh "$work/cells" > "$work/models.txt" || fail "the cell models were not found"
mapfile -t models < "$work/models.txt"
models+=(sim/fakeregfile_128x64.v)

{
  echo "-nospecify"
  printf '%s\n' "${models[@]}"
  echo "$netlist"
  echo tb/idle_tb.sv
  echo "+window_start_ps=$window_start_ps"
  echo "+window_cycles=$window_cycles"
} > "$work/files.f"

# The dump counts from the window's start in ticks (ps) and ends with the run,
# which the bench ends at the window's end.
start=$SECONDS
timeout "$timeout" poppy sim -f "$work/files.f" --top idle_tb --seed "$seed" --threads "$threads" \
  -initreg "random:$seed" --x-initial 0 --activity "$work/activity.saif" --activity-scope idle_tb.dut --activity-from "$window_start_ps" \
  > "$work/sim.log" 2>&1
status=$?
grep -E '^idle:' "$work/sim.log"
echo "idle_sim.sh: simulation took $((SECONDS - start)) s, log in $work/sim.log"
if [ $status -eq 124 ]; then
  fail "the simulation did not end within $timeout s"
fi
if [ $status -ne 0 ]; then
  tail -n 20 "$work/sim.log" | grep -v '^idle:'
  fail "the simulator exited $status"
fi
grep -q '^idle: PASS' "$work/sim.log" || fail "no PASS line in $work/sim.log"
[ -s "$work/activity.saif" ] || fail "no activity dump in $work/activity.saif"
echo "idle_sim.sh: PASS, activity of the window in $work/activity.saif"
