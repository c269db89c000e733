#!/bin/bash
set -euo pipefail

rtl_dir=${1:-rtl}
out_dir=${2:-build/xcheck}
tb_dir=${3:-tb}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out_dir"

# ELABORATION
# Icarus cannot parse the RTL's assignment patterns, so Yosys elaborates the RTL
# and writes it as plain Verilog. Registers stay always blocks and nothing is
# optimized, but a condition becomes a ?: mux, which turns an unknown select
# into an unknown result where an if statement would take its else branch.
rtl_files=$(python3 -c "import json, sys; print(' '.join(f.replace('rtl/', sys.argv[1] + '/', 1) for f in json.load(open('design.json'))['files']))" "$rtl_dir")
yosys -q -l "$out_dir/elaborate.log" -p "
  read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
  read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
  read_slang --top evm --keep-hierarchy --ignore-assertions $rtl_files
  hierarchy -check -top evm
  bwmuxmap
  write_verilog -noattr $out_dir/evm_elaborated.v"

# SIMULATION
# FUNCTIONAL selects the SRAM models without timing checks. Icarus prints a
# "sorry" for every edge-sensitive ifnone path of the cell models, which it ignores.
iverilog -g2012 -DFUNCTIONAL -s evm_xcheck_tb -o "$out_dir/xcheck.vvp" \
  "$tb_dir/evm_xcheck_tb.sv" "$out_dir/evm_elaborated.v" \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $kit/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  > "$out_dir/compile.log" 2>&1 || { grep -v "sorry: ifnone" "$out_dir/compile.log"; exit 1; }
vvp -n "$out_dir/xcheck.vvp" > "$out_dir/xcheck.log" 2>&1 || true

grep '^XCHECK' "$out_dir/xcheck.log" || tail -n 5 "$out_dir/xcheck.log"
grep '^XCHECK' "$out_dir/xcheck.log" | tail -n 1 | grep -q '^XCHECK PASS'
