#!/usr/bin/env bash
# Equivalence of a Bamako-TSU netlist to the RTL, run from the project root (see tools/README.rst)
set -euo pipefail

netlist=build/tsu/synth/tsu.v
synth_netlist=
stages=build/tsu/synth/stages
work=build/eqcheck
scan=0
wall=3600
threads=4
reference=current
golden_x=auto
design=design.json
mode=replace

while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) netlist=$2; shift 2 ;;
    --stages) stages=$2; shift 2 ;;
    --synth) synth_netlist=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --wall) wall=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --scan) scan=1; shift ;;
    --reference) reference=$2; shift 2 ;;
    --golden-x) golden_x=$2; shift 2 ;;
    --design) design=$2; shift 2 ;;
    --mode) mode=$2; shift 2 ;;
    *) echo "eqcheck.sh: unknown option $1" >&2; exit 2 ;;
  esac
done

root=$(pwd -P)
if [ -z "$synth_netlist" ]; then
  if [ -d "$(dirname "$netlist")/sources" ]; then
    synth_netlist=$netlist
  else
    synth_netlist=build/tsu/synth/tsu.v
  fi
fi
tools=$(cd "$(dirname "$0")" && pwd -P)
for needed in gatesyn eqcheck python3; do
  command -v "$needed" >/dev/null || { echo "eqcheck.sh: $needed is not installed" >&2; exit 5; }
done
for needed in "$netlist" "$design"; do
  [ -f "$needed" ] || { echo "eqcheck.sh: missing $needed" >&2; exit 5; }
done

# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real
# folder with every input copied one level below.
mkdir -p "$work"
work=$(cd "$work" && pwd -P)
rm -rf "$work/in" "$work/result"
mkdir -p "$work/in" "$work/result"

# Sources and top from the design description
mapfile -t sources < <(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
print(design["top"])
for name in design["files"]:
    print(name)
' "$design")
top=${sources[0]}
sources=("${sources[@]:1}")
for source in "${sources[@]}"; do
  [ -f "$source" ] || { echo "eqcheck.sh: missing source $source" >&2; exit 5; }
done

# Sources the netlist was built from
snapshot=$(dirname "$synth_netlist")/sources
case $reference in
  current)
    if [ -d "$snapshot" ]; then
      for source in "${sources[@]}"; do
        cmp -s "$source" "$snapshot/$source" \
          || { echo "eqcheck.sh: $source changed since synthesis, synthesize again" >&2; exit 5; }
      done
    else
      echo "eqcheck.sh: no copy of the synthesized sources at $snapshot, so their age is not checked" >&2
    fi
    source_dir=$root ;;
  synthesized)
    [ -d "$snapshot" ] || { echo "eqcheck.sh: no copy of the synthesized sources at $snapshot" >&2; exit 5; }
    source_dir=$(cd "$snapshot" && pwd -P) ;;
  *) echo "eqcheck.sh: --reference is current or synthesized" >&2; exit 2 ;;
esac
# Queue depth from the design description; the netlist must have been built at it
depth=$(python3 "$root/scripts/design_depth.py" "$design") || { echo "eqcheck.sh: no queue depth in $design" >&2; exit 5; }
if [ -f "$snapshot/depth.txt" ] && [ "$(cat "$snapshot/depth.txt")" != "$depth" ]; then
  echo "eqcheck.sh: the netlist was synthesized at depth $(cat "$snapshot/depth.txt"), $design gives $depth" >&2
  exit 5
fi

# Libraries, as in synthesis
lib_dir=/opt/orfs/flow/platforms/asap7/lib/NLDM
libs=()
for vt in RVT LVT SLVT; do
  for kind in SEQ INVBUF SIMPLE AO OA; do
    found=($lib_dir/asap7sc7p5t_${kind}_${vt}_SS_nldm_*.lib*)
    [ -f "${found[0]}" ] || { echo "eqcheck.sh: no $kind $vt library in $lib_dir" >&2; exit 5; }
    libs+=("${found[0]}")
  done
done
libs+=("$lib_dir/fakeregfile_128x64.lib")
lib_flags=()
for lib in "${libs[@]}"; do
  lib_flags+=(--lib "$lib")
done

# Reference
ref_flags=()
if [ "$scan" = 1 ]; then
  ref_flags+=(--remove-port scan_out)
fi
(cd "$source_dir" && gatesyn ref --top "$top" -D "TSU_OUT_QUEUE_DEPTH=$depth" "${lib_flags[@]}" "${ref_flags[@]}" \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${sources[@]}") > "$work/result/ref.log" 2>&1 \
  || { echo "eqcheck.sh: the reference was not written, see $work/result/ref.log" >&2; exit 4; }

if [ "$golden_x" = auto ]; then
  golden_x=free
  if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
    golden_x=dont_care
  fi
fi
case $golden_x in
  free|dont_care) echo "eqcheck.sh: golden_x: $golden_x" ;;
  *) echo "eqcheck.sh: --golden-x is auto, free or dont_care" >&2; exit 2 ;;
esac

# Candidate
if [ "$scan" = 1 ]; then
  python3 "$tools/strip_port.py" scan_out "$top" "$netlist" "$work/in/net.v"
else
  cp "$netlist" "$work/in/net.v"
fi
if [ -d "$stages" ]; then
  cp -r "$stages" "$work/in/stages"
  hints="['in/stages']"
else
  echo "eqcheck.sh: no stages at $stages, the search runs without hints" >&2
  hints="[]"
fi

# Job
constants="{}"
if [ "$scan" = 1 ]; then
  constants="{scan_en: 0}"
fi
lib_list=$(printf "'%s', " "${libs[@]}")
sed -e "s|@TOP@|$top|g" \
    -e "s|@LIBS@|[${lib_list%, }]|" \
    -e "s|@HINTS@|$hints|" \
    -e "s|@CONSTANTS@|$constants|" \
    -e "s|@WALL@|$wall|" \
    -e "s|@GOLDEN_X@|$golden_x|" \
    -e "s|@THREADS@|$threads|" \
    -e "s|@MODE@|$mode|" \
    "$tools/eqcheck_job.yaml" > "$work/job.yaml"

# Proof
cd "$work"
set +e
eqcheck --config job.yaml > result/eqcheck.log 2>&1
status=$?
set -e
tail -n 20 result/eqcheck.log
case $status in
  0) echo "eqcheck.sh: PASS, $netlist is equivalent to the RTL" ;;
  1) echo "eqcheck.sh: FAIL, not equivalent (result/report.json)" ;;
  2) echo "eqcheck.sh: FAIL, no answer (result/report.json)" ;;
  *) echo "eqcheck.sh: FAIL, eqcheck exited $status" ;;
esac
exit $status
