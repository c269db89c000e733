#!/bin/bash
# Prints the mapped cells, area and cells by kind of every unit of design.json.
set -euo pipefail
cd "$(dirname "$0")/.."
out=${OUT_DIR:-build/unit_cells}
mkdir -p "$out"
export RTL_FILES=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
units="evm_input evm_timing evm_state evm_equalizer evm_carrier evm_slicer evm_stats evm_regs evm_clocks"
jobs=${JOBS:-4}
for unit in $units; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  UNIT=$unit OUT=$out/$unit.txt yosys -q -c scripts/unit_cells.tcl > "$out/$unit.log" 2>&1 &
done
wait
kinds="flops clock_gates logic inverters buffers delay_cells ties others"
printf "%-15s %8s %12s" unit cells area_um2
printf " %11s" $kinds
printf "\n"
for unit in $units; do
  cells=$(awk '/ cells$/ {print $1; exit}' "$out/$unit.txt")
  area=$(awk '/Chip area/ {print $NF; exit}' "$out/$unit.txt")
  [ -n "$cells" ] && [ -n "$area" ] || { echo "no statistics for $unit, see $out/$unit.log"; exit 1; }
  printf "%-15s %8s %12.0f" "$unit" "$cells" "$area"
  for kind in $kinds; do
    count=$(awk -v kind="$kind" '$1 == "kind" && $2 == kind {print $3}' "$out/$unit.txt")
    [ -n "$count" ] || { echo "no $kind count for $unit, see $out/$unit.log"; exit 1; }
    printf " %11s" "$count"
  done
  printf "\n"
done
