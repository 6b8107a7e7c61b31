#!/usr/bin/env bash
# Workload records per cycle under one rasterizer ready pattern, in Poppy on the RTL of a design.json or a patched copy, run from the project root (see tools/README.rst)
set -uo pipefail

design=design.json
patch_file=
work=build/ready-rate
seed=1
period=
threads=4
timeout=120
plusargs=()

while [ $# -gt 0 ]; do
  case "$1" in
    --design) design=$2; shift 2 ;;
    --patch) patch_file=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --period) period=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --timeout) timeout=$2; shift 2 ;;
    +*) plusargs+=("$1"); shift ;;
    *) echo "ready_rate_sim.sh: FAIL, unknown option $1"; exit 2 ;;
  esac
done

summary="$work/summary.txt"

fail() {
  echo "ready_rate_sim.sh: FAIL, $*" | tee -a "$summary"
  exit 1
}

rm -rf "$work"
mkdir -p "$work" || { echo "ready_rate_sim.sh: FAIL, cannot make $work"; exit 1; }
: > "$summary"

command -v poppy >/dev/null || fail "poppy is not installed"
command -v python3 >/dev/null || fail "python3 is not installed"
for needed in "$design" tb/ready_rate_tb.sv tests/cases/workload.hex sim/ICGx1_ASAP7_75t_R.v sim/fakeregfile_128x64.v; do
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
depth=$(python3 scripts/design_depth.py "$design") || fail "$design gives no queue depth"
depth_define=$(python3 scripts/design_depth.py "$design" --define) || fail "$design gives no queue depth"

# A patch is a bad input: it goes onto a copy of the RTL, never onto rtl/ itself.
if [ -n "$patch_file" ]; then
  [ -f "$patch_file" ] || fail "missing patch $patch_file"
  command -v patch >/dev/null || fail "patch is not installed"
  for source in "${sources[@]}"; do
    mkdir -p "$work/copy/$(dirname "$source")"
    cp "$source" "$work/copy/$source"
  done
  patch -p1 -d "$work/copy" --forward --batch < "$patch_file" > "$work/patch.log" 2>&1 \
    || { cat "$work/patch.log"; fail "$patch_file does not apply"; }
  sources=("${sources[@]/#/$work/copy/}")
fi

{
  echo "$depth_define"
  printf '%s\n' "${sources[@]}"
  echo sim/ICGx1_ASAP7_75t_R.v
  echo sim/fakeregfile_128x64.v
  echo tb/ready_rate_tb.sv
} > "$work/files.f"

echo "ready_rate_sim.sh: design $design, depth $depth, seed $seed, ${plusargs[*]}${patch_file:+, patch $patch_file}" \
  | tee -a "$summary"

# Registers start at 0 as in the other RTL benches; unknowns after reset are
# the reset check's business.
log="$work/sim.log"
start=$SECONDS
timeout "$timeout" poppy sim -f "$work/files.f" --top ready_rate_tb --seed "$seed" --timescale 1ns/1ps --x-initial 0 \
  --threads "$threads" "+seed=$seed" "+period_ns=$period" "${plusargs[@]}" > "$log" 2>&1
status=$?
grep -E '^(FIGURE |ready_rate_tb: )' "$log" | tee -a "$summary"

# The simulator may close with a summary of its warnings, so its own lines
# do not count as the run's last line.
last=$(grep -v '^\s*$' "$log" | grep -v '^poppy: ' | tail -n 1)
if [ $status -eq 124 ]; then
  fail "the simulation did not end within $timeout s, log in $log"
fi
if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -Eq 'BENCH FAIL|ERROR|[Ee]rror:' "$log"; then
  grep -m 3 -E 'ERROR|[Ee]rror' "$log" | tee -a "$summary"
  fail "the bench failed (exit $status, last line '$last'), log in $log"
fi
echo "ready_rate_sim.sh: PASS in $((SECONDS - start)) s, log in $log" | tee -a "$summary"
