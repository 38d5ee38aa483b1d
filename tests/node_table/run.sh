#!/bin/bash
# ============================================================================
# run.sh : node table pins through a late core reset, in Icarus
# ============================================================================

set -u
cd "$(dirname "$0")/../.."

if [ -z "${PDK_ROOT:-}" ]; then
  echo "NODE TABLE FAIL: PDK_ROOT is not set"
  exit 1
fi

out=${NODE_TABLE_OUT:-build/node_table}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cell=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") || {
  echo "NODE TABLE FAIL: no file list in design.json"
  exit 1
}
mkdir -p "$out"
rm -f "$out/node_table.vvp" "$out/run.log"

# The node tables use the model in this folder, the score memory and the
# clock gate their kit models at zero delay
timeout 300 iverilog -g2012 -gno-specify -DFUNCTIONAL -s node_table_tb -o "$out/node_table.vvp" \
  $rtl \
  "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$cell/sg13g2_udp.v" "$cell/sg13g2_stdcell.v" \
  tests/node_table/RM_IHPSG13_1P_256x64_c2_bm_bist.v tests/node_table/node_table_tb.sv \
  > "$out/compile.log" 2>&1
if [ $? -ne 0 ] || [ ! -s "$out/node_table.vvp" ]; then
  echo "NODE TABLE FAIL: compile error, see $out/compile.log"
  exit 1
fi

timeout 600 vvp -n "$out/node_table.vvp" > "$out/run.log" 2>&1
status=$?
grep -v "finish called" "$out/run.log"
if [ $status -eq 124 ]; then
  echo "NODE TABLE FAIL: simulation time-out"
  exit 1
fi
if [ $status -ne 0 ] || grep -q "NODE TABLE FAIL" "$out/run.log" || ! grep -q "^NODE TABLE PASS$" "$out/run.log"; then
  grep -q "^NODE TABLE" "$out/run.log" || echo "NODE TABLE FAIL: no verdict, exit status $status"
  exit 1
fi
