#!/usr/bin/env bash
# Lists the ASAP7 cell models for a gate-level simulation, writing L and SL copies into DIR
set -euo pipefail

[ $# -eq 1 ] || { echo "usage: $0 DIR" >&2; exit 2; }
out=$1
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

# The kit has Verilog for the RVT flavour only. The L and SL cells share its
# function and pins, so their models are the RVT text with the suffix renamed.
mkdir -p "$out"
for group in AO INVBUF OA SEQ SIMPLE empty; do
  if [ "$group" = empty ]; then
    models=("$kit/empty.v")
  else
    models=("$kit"/asap7sc7p5t_${group}_RVT_*.v)
  fi
  model=${models[0]}
  [ -f "$model" ] || { echo "cell_models.sh: no $group model in $kit" >&2; exit 1; }
  echo "$model"
  for vt in L SL; do
    copy="$out/$(basename "$model" .v)_$vt.v"
    sed -E "s/^(module[[:space:]]+[A-Za-z0-9_]+_ASAP7_75t)_R\b/\1_$vt/" "$model" > "$copy"
    echo "$copy"
  done
done
