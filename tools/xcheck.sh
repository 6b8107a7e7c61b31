#!/usr/bin/env bash
# Four-state reset check in Poppy, of the RTL or of a layout netlist, run from the project root (see tools/README.rst)
set -uo pipefail

work=build/scan-sim/xcheck
design=design.json
patch_file=
netlist=
seed=1
threads=4
timeout=300

while [ $# -gt 0 ]; do
  case "$1" in
    --design) design=$2; shift 2 ;;
    --patch) patch_file=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --timeout) timeout=$2; shift 2 ;;
    *) echo "xcheck.sh: FAIL, unknown option $1"; exit 2 ;;
  esac
done

fail() {
  echo "xcheck.sh: FAIL, $*"
  exit 1
}

command -v poppy >/dev/null || fail "poppy is not installed"
command -v python3 >/dev/null || fail "python3 is not installed"
for needed in "$design" tb/xcheck_tb.sv sim/ICGx1_ASAP7_75t_R.v sim/fakeregfile_128x64.v; do
  [ -f "$needed" ] || fail "missing $needed"
done
if [ -n "$netlist" ] && [ -n "$patch_file" ]; then
  fail "--netlist takes no --patch"
fi

rm -rf "$work"
mkdir -p "$work"

if [ -n "$netlist" ]; then
  # Gate level: the netlist with the kit's cell models, timing left out
  [ -f "$netlist" ] || fail "missing $netlist"
  [ -f scripts/cell_models.sh ] || fail "missing scripts/cell_models.sh"
  scripts/cell_models.sh "$work/cells" > "$work/models.txt" || fail "the cell models were not found"
  mapfile -t sources < "$work/models.txt"
  sources+=("$netlist")
  options=(-nospecify)
else
  mapfile -t sources < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
  [ ${#sources[@]} -gt 0 ] || fail "$design lists no sources"
  # The queue depth reaches the RTL as the description's define.
  depth_define=$(python3 scripts/design_depth.py "$design" --define) || fail "$design gives no queue depth"
  options=("$depth_define")
  for source in "${sources[@]}"; do
    [ -f "$source" ] || fail "missing source $source"
  done
  sources+=(sim/ICGx1_ASAP7_75t_R.v)
fi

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
  echo "xcheck.sh: RTL copy with $patch_file applied"
  sources=("${sources[@]/#/$work/copy/}")
fi

{
  printf '%s\n' "${options[@]}" "${sources[@]}"
  echo sim/fakeregfile_128x64.v
  echo tb/xcheck_tb.sv
} > "$work/files.f"

start=$SECONDS
timeout "$timeout" poppy sim -f "$work/files.f" --top xcheck_tb --seed "$seed" \
  --timescale 1ns/1ps --threads "$threads" > "$work/sim.log" 2>&1
status=$?
grep -E '^xcheck:' "$work/sim.log"
echo "xcheck.sh: simulation took $((SECONDS - start)) s, log in $work/sim.log"
if [ $status -eq 124 ]; then
  fail "the simulation did not end within $timeout s"
fi
if [ $status -ne 0 ]; then
  tail -n 20 "$work/sim.log" | grep -v '^xcheck:'
  fail "the simulator exited $status"
fi
grep -q '^xcheck: PASS' "$work/sim.log" || fail "no PASS line in $work/sim.log"
echo "xcheck.sh: PASS, no control output of ${netlist:-the RTL} is unknown after reset"
