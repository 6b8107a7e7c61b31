#!/usr/bin/env bash
# Two Bamako-TSU netlists compared register by register (eqcheck, mode strict,
# registers paired by name), with scan_en held at 0 and scan_out taken off
# both. Run from the project root (see tools/README.rst).
#   --expect equivalent      passes only on EQUIVALENT (exit 0)
#   --expect different       passes only on NOT-EQUIVALENT (exit 1); no answer fails
set -euo pipefail

golden=
candidate=
work=build/eqcheck-pair
expect=equivalent
wall=900
threads=4

while [ $# -gt 0 ]; do
  case "$1" in
    --golden) golden=$2; shift 2 ;;
    --candidate) candidate=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --expect) expect=$2; shift 2 ;;
    --wall) wall=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    *) echo "eqcheck_pair.sh: unknown option $1" >&2; exit 2 ;;
  esac
done
case $expect in
  equivalent|different) ;;
  *) echo "eqcheck_pair.sh: --expect is equivalent or different" >&2; exit 2 ;;
esac
for needed in eqcheck python3; do
  command -v "$needed" >/dev/null || { echo "eqcheck_pair.sh: $needed is not installed" >&2; exit 5; }
done
for needed in "$golden" "$candidate"; do
  [ -n "$needed" ] && [ -f "$needed" ] || { echo "eqcheck_pair.sh: missing netlist '$needed'" >&2; exit 5; }
done
tools=$(cd "$(dirname "$0")" && pwd -P)

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$work"
work=$(cd "$work" && pwd -P)
rm -rf "$work/in" "$work/result"
mkdir -p "$work/in" "$work/result"
python3 "$tools/strip_port.py" scan_out tsu "$golden" "$work/in/golden.v"
python3 "$tools/strip_port.py" scan_out tsu "$candidate" "$work/in/candidate.v"

lib_dir=/opt/orfs/flow/platforms/asap7/lib/NLDM
lib_flags=()
for vt in RVT LVT SLVT; do
  for kind in SEQ INVBUF SIMPLE AO OA; do
    found=($lib_dir/asap7sc7p5t_${kind}_${vt}_SS_nldm_*.lib*)
    [ -f "${found[0]}" ] || { echo "eqcheck_pair.sh: no $kind $vt library in $lib_dir" >&2; exit 5; }
    lib_flags+=(--lib "${found[0]}")
  done
done
lib_flags+=(--lib "$lib_dir/fakeregfile_128x64.lib")

cd "$work"
set +e
eqcheck in/golden.v in/candidate.v --top tsu "${lib_flags[@]}" --paired --const scan_en=0 \
  --clock clk --clock ring_clk --threads "$threads" --wall "$wall" \
  --report result/report.json --log result/eqcheck.run.log --trace result/difference.vcd \
  > result/eqcheck.log 2>&1
status=$?
set -e
grep -v '^generated-by' result/eqcheck.log | head -n 12
case $status in
  0) verdict=equivalent ;;
  1) verdict=different ;;
  2) echo "eqcheck_pair.sh: FAIL, no answer"; exit 1 ;;
  *) echo "eqcheck_pair.sh: FAIL, eqcheck exited $status"; exit 1 ;;
esac
if [ "$verdict" = "$expect" ]; then
  echo "eqcheck_pair.sh: PASS, $candidate is $verdict (against $golden), as expected"
else
  echo "eqcheck_pair.sh: FAIL, $candidate is $verdict (against $golden), expected $expect"
  exit 1
fi
