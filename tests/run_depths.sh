#!/bin/bash
# Runs the top-level testbench with the output queue at other depths (default: each part's, from its design description).
# Usage: tests/run_depths.sh [DEPTH ...], from anywhere in the repository.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
depths=("$@")
if [ $# -eq 0 ]; then
  for design in design_compact.json design.json; do
    depths+=("$(python3 scripts/design_depth.py "$design")") || { echo "no queue depth in $design" >&2; exit 1; }
  done
fi

design_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
mapfile -t runs < <(python3 -c 'import json; [print(run) for run in json.load(open("design.json"))["bench"]["plusargs"]]')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

status=0
for depth in "${depths[@]}"; do
  work=build/bench/depth$depth
  rm -rf "$work"
  mkdir -p "$work"

  # The bench instantiates the design without overrides, so the depth enters
  # as the define that a design description sets.
  files=($design_files)

  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
      -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 4 "-DTSU_OUT_QUEUE_DEPTH=$depth" \
      --Mdir "$work/obj" --top-module tsu_tb -o bench \
      sim/ICGx1_ASAP7_75t_R.v sim/fakeregfile_128x64.v "${files[@]}" tb/tsu_tb.sv > "$work/build.log" 2>&1; then
    echo "depth $depth: build failed, see $work/build.log" >&2
    exit 1
  fi

  for run in "${runs[@]}"; do
    name=$(echo "$run" | tr -d '+' | tr ' ' ',')
    log="$work/run.$name.log"
    # shellcheck disable=SC2086
    if timeout 300 "$work/obj/bench" +verilator+seed+1 $run "+period_ns=$period" > "$log" 2>&1 \
        && [ "$(grep -v '^- ' "$log" | grep -v '^FIGURE ' | grep -v '^\s*$' | tail -n 1)" = "BENCH PASS" ] \
        && ! grep -Eq 'BENCH FAIL|%Error|%Fatal' "$log"; then
      echo "depth $depth $run: pass"
    else
      echo "depth $depth $run: FAIL, see $log"
      grep -m 3 -E 'ERROR|BENCH FAIL|%Error' "$log" || tail -n 3 "$log"
      status=1
    fi
  done
done
exit $status
