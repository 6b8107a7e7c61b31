#!/usr/bin/env bash
# Synthesis of a small logic cone onto a given list of cells, for scripts/eco_derive.py (see tools/README.rst)
set -euo pipefail

top=
cells=
budget=300
out=
threads=1
vt=LVT
lib_dir=${LIB_DIR:-/opt/orfs/flow/platforms/asap7/lib/NLDM}

while [ $# -gt 0 ]; do
  case "$1" in
    --top) top=$2; shift 2 ;;
    --cells) cells=$2; shift 2 ;;
    --budget) budget=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --vt) vt=$2; shift 2 ;;
    --) shift; break ;;
    -*) echo "eco_cone_synth.sh: unknown option $1" >&2; exit 2 ;;
    *) break ;;
  esac
done
sources=("$@")

[ -n "$top" ] && [ -n "$cells" ] && [ -n "$out" ] && [ ${#sources[@]} -gt 0 ] \
  || { echo "eco_cone_synth.sh: usage: --top NAME --cells 'CELL ..' --out NETLIST [--budget PS] FILES" >&2; exit 2; }
command -v gatesyn > /dev/null || { echo "eco_cone_synth.sh: gatesyn is not installed" >&2; exit 5; }
for source in "${sources[@]}"; do
  [ -f "$source" ] || { echo "eco_cone_synth.sh: missing $source" >&2; exit 5; }
done
libraries=()
for kind in SEQ INVBUF SIMPLE AO OA; do
  found=$(ls "$lib_dir"/asap7sc7p5t_${kind}_${vt}_SS_nldm_2*.lib* 2> /dev/null | sort | head -1)
  [ -n "$found" ] || { echo "eco_cone_synth.sh: no $kind $vt slow-corner Liberty in $lib_dir" >&2; exit 5; }
  libraries+=("$found")
done

work=$(dirname "$out")
mkdir -p "$work"

# A virtual clock of the budget, so that the cone is built for speed against it
cat > "$work/cone.sdc" << EOF
create_clock -name cone_clock -period $budget
set_input_delay 0 -clock cone_clock [all_inputs]
set_output_delay 0 -clock cone_clock [all_outputs]
EOF

# Every combinational cell outside the list is barred. The registers and
# latches of the slow-corner library stay free, so that a cone which needs
# one shows it by its type in the netlist instead of failing to map.
cat > "$work/cone_synth.tcl" << EOF
foreach library {${libraries[*]}} {
  read_liberty \$library
}
set allowed {$cells}
set barred {}
foreach cell [get_lib_cells *] {
  set name [get_name \$cell]
  if {\$name ni \$allowed && ![regexp {^(DFF|SDF|DHL|DLL)} \$name]} {
    lappend barred \$name
  }
}
set_dont_use \$barred
set_thread_count $threads
read_rtl -top $top {${sources[*]}}
read_sdc $work/cone.sdc
synthesize -goal speed -effort high
report_cell_usage -flat
report_checks -path_count 1
write_netlist $out
EOF

gatesyn "$work/cone_synth.tcl" > "$work/cone_synth.log" 2>&1 \
  || { echo "eco_cone_synth.sh: synthesis failed, see $work/cone_synth.log" >&2; grep -iE '^error' "$work/cone_synth.log" | head -3 >&2; exit 1; }
[ -s "$out" ] || { echo "eco_cone_synth.sh: no netlist $out" >&2; exit 1; }
grep -F '[FLOW-040]' "$work/cone_synth.log" | sed 's/^Note: //'
