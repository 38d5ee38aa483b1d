#!/bin/bash
# ============================================================================
# run.sh : four-state reset check of the tracker in Icarus
# ============================================================================
# Usage: tests/xcheck/run.sh [+reset_ns=N]

set -u
cd "$(dirname "$0")/../.."

out=${XCHECK_OUT:-build/xcheck}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cell=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
rtl=$(python3 -c "import json; print(' '.join(json.load(open('${XCHECK_DESIGN:-design.json}'))['files']))")
mkdir -p "$out"

# Kit models, zero delay: the SRAMs in their functional view, the clock gate from the cell library
iverilog -g2012 -gno-specify -DFUNCTIONAL -s xcheck_tb -o "$out/xcheck.vvp" \
  $rtl \
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$cell/sg13g2_udp.v" "$cell/sg13g2_stdcell.v" \
  tests/xcheck/xcheck_tb.sv > "$out/compile.log" 2>&1
if [ $? -ne 0 ] || [ ! -s "$out/xcheck.vvp" ]; then
  echo "XCHECK FAIL: compile error, see $out/compile.log"
  exit 1
fi

vvp -n "$out/xcheck.vvp" "$@" > "$out/run.log" 2>&1
grep -v "finish called" "$out/run.log"
if grep -q "XCHECK FAIL" "$out/run.log" || ! grep -q "^XCHECK PASS$" "$out/run.log"; then
  exit 1
fi
