#!/usr/bin/env bash
# Reload window testbench in Poppy, on the RTL or on a patched copy of it, run from the project root (see tools/README.rst)
set -uo pipefail

work=build/reload-window
patch_file=
period=
seeds="1 2 3"
threads=4
timeout=120

while [ $# -gt 0 ]; do
  case "$1" in
    --patch) patch_file=$2; shift 2 ;;
    --period) period=$2; shift 2 ;;
    --seeds) seeds=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --timeout) timeout=$2; shift 2 ;;
    *) echo "reload_window.sh: FAIL, unknown option $1"; exit 2 ;;
  esac
done

fail() {
  echo "reload_window.sh: FAIL, $*"
  exit 1
}

command -v poppy >/dev/null || fail "poppy is not installed"
command -v python3 >/dev/null || fail "python3 is not installed"
for needed in design.json tb/reload_window_tb.sv sim/ICGx1_ASAP7_75t_R.v sim/fakeregfile_128x64.v; do
  [ -f "$needed" ] || fail "missing $needed"
done

if [ -z "$period" ]; then
  period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') \
    || fail "design.json gives no clock period"
fi
mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
[ ${#sources[@]} -gt 0 ] || fail "design.json lists no sources"
for source in "${sources[@]}"; do
  [ -f "$source" ] || fail "missing source $source"
done

# The queue depth reaches the RTL as the description's define.
depth_define=$(python3 scripts/design_depth.py design.json --define) || fail "design.json gives no queue depth"

rm -rf "$work"
mkdir -p "$work"

# A patch is a bad input: it goes onto a copy of the RTL, never onto rtl/ itself.
if [ -n "$patch_file" ]; then
  [ -f "$patch_file" ] || fail "missing patch $patch_file"
  command -v patch >/dev/null || fail "patch is not installed"
  mkdir -p "$work/copy"
  for source in "${sources[@]}"; do
    mkdir -p "$work/copy/$(dirname "$source")"
    cp "$source" "$work/copy/$source"
  done
  patch -p1 -d "$work/copy" --forward --batch < "$patch_file" > "$work/patch.log" 2>&1 \
    || { cat "$work/patch.log"; fail "$patch_file does not apply"; }
  echo "reload_window.sh: RTL copy with $patch_file applied"
  sources=("${sources[@]/#/$work/copy/}")
fi

{
  echo "$depth_define"
  printf '%s\n' "${sources[@]}"
  echo sim/ICGx1_ASAP7_75t_R.v
  echo sim/fakeregfile_128x64.v
  echo tb/reload_window_tb.sv
} > "$work/files.f"

failed=0
for seed in $seeds; do
  log="$work/seed$seed.log"
  start=$SECONDS
  timeout "$timeout" poppy sim -f "$work/files.f" --top reload_window_tb --seed "$seed" --timescale 1ns/1ps \
    --threads "$threads" "+seed=$seed" "+period_ns=$period" > "$log" 2>&1
  status=$?
  last=$(grep -v '^\s*$' "$log" | tail -n 1)
  echo "reload_window.sh: seed $seed at $period ns, $((SECONDS - start)) s: $last"
  if [ $status -eq 124 ]; then
    echo "reload_window.sh: seed $seed did not end within $timeout s"
    failed=1
  elif [ $status -ne 0 ]; then
    tail -n 20 "$log"
    echo "reload_window.sh: seed $seed, the simulator exited $status"
    failed=1
  elif [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
    failed=1
  fi
done

[ $failed -eq 0 ] || fail "see the logs in $work"
echo "reload_window.sh: PASS, every case of seeds $seeds delivered the expected set at $period ns"
