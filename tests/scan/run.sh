#!/bin/bash
# ============================================================================
# run.sh : gate-level scan shift flush of one level
# ============================================================================
# Usage: tests/scan/run.sh correlator|tracker [netlist.v|database.odb]
# The default is the level's hand-off netlist.

set -u
cd "$(dirname "$0")/../.."

level=${1:-}
input=${2:-build/handoff/$level/$level.v}
out=${SCAN_OUT:-build/scan}
cell_lib=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

case $level in
  correlator) define=LEVEL_CORRELATOR ;;
  tracker)    define=LEVEL_TRACKER ;;
  *)          fail "level must be correlator or tracker" ;;
esac
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Netlist of the placed database
# ----------------------------------------------------------------------------
netlist=$input
if [[ $input == *.odb ]]; then
  [ -s "$input" ] || fail "no database $input"
  netlist=$out/$level.v
  INPUT=$input OUTPUT=$netlist \
    openroad -no_init -no_splash -exit tests/scan/write_netlist.tcl > "$out/${level}_netlist.log" 2>&1 \
    || fail "netlist not written, see $out/${level}_netlist.log"
fi
[ -s "$netlist" ] || fail "no netlist $netlist"
run=$out/run_$(basename "$netlist" .v)
mkdir -p "$run"

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# Combinational cells and flops come from the typical Liberty, the SRAMs
# are black boxes since shift never reads them
yosys -q -p "read_liberty -ignore_miss_func $cell_lib; write_verilog -noattr $run/cells.v" \
  > "$run/models.log" 2>&1 || fail "cell models, see $run/models.log"
yosys -q -p "read_liberty -lib $sram_lib/RM_IHPSG13_1P_256x16_c2_bm_bist_typ_1p20V_25C.lib \
  $sram_lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib \
  $sram_lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib; \
  write_verilog -noattr -blackboxes $run/srams.v" \
  >> "$run/models.log" 2>&1 || fail "SRAM black boxes, see $run/models.log"

# ----------------------------------------------------------------------------
# Chains from the stitching reports
# ----------------------------------------------------------------------------
chains_of() {
  awk '$1 ~ /^[0-9]+$/ && $3 ~ /^[0-9]+$/ { print $1, $2, $3 }' "$1"
}

report=${CHAIN_REPORT:-build/$level/scan_chains.txt}
[ -s "$report" ] || fail "no chain report $report"
chains_of "$report" > "$run/chains.txt"
models=()
if [ "$level" = tracker ]; then
  partition_report=build/correlator/scan_chains.txt
  [ -s "$partition_report" ] || fail "no chain report $partition_report"
  chains_of "$partition_report" > "$run/partition_chains.txt"
  [ "$(wc -l < "$run/partition_chains.txt")" -eq 6 ] || fail "partition report lists no six chains"
  for partition in 0 1 2 3; do
    awk -v base=$((6 * partition)) '{ print base + $1, $2, $3 }' "$run/partition_chains.txt"
  done >> "$run/chains.txt"
  models=(tests/scan/correlator_chains.sv)
fi

# Every scan flop of the netlist must sit on a reported chain, but the
# spare registers, which join no chain and hold their scan pins low, unless
# a metal-only change has joined one to a chain and its report says so
spares=$(grep -cE '^\s*sg13g2_sdf\w+\s+\\?spare_' "$netlist")
joined=$(awk '/^spare registers on chains:/ { print $5 }' "$report")
flops=$(( $(grep -cE '^\s*sg13g2_sdf\w+\s' "$netlist") - spares + ${joined:-0} ))
reported=$(awk '/^flops on chains:/ { print $4 }' "$report")
[ "$flops" = "$reported" ] || fail "$flops scan flops in $netlist, $reported in $report"
echo "$level: $flops scan flops and $spares spare registers, $(wc -l < "$run/chains.txt") chains, netlist $netlist"

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------
verilator --binary --timing -j 2 --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module scan_tb -D$define -Mdir "$run/obj" -o scan_tb \
  "$run/cells.v" "$run/srams.v" tests/scan/sg13g2_slgcp_1.v "${models[@]}" \
  "$netlist" tests/scan/scan_tb.sv > "$run/build.log" 2>&1 \
  || fail "build, see $run/build.log"

"$run/obj/scan_tb" +chains="$run/chains.txt" +partition_chains="$run/partition_chains.txt" \
  > "$run/sim.log" 2>&1
grep -E '^(chain|SCAN)' "$run/sim.log"
grep -q '^SCAN PASS' "$run/sim.log" || { grep -q '^SCAN' "$run/sim.log" || fail "no verdict, see $run/sim.log"; exit 1; }
