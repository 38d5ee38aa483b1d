#!/usr/bin/env bash
# ============================================================================
# run.sh : testbench runs on hand-edited copies of the RTL
# ============================================================================
# Usage, from the project's root:
#   tests/bench_faults/run.sh [NAME ...]     every patch in tests/cases/bench_faults/, or those named
#   tests/bench_faults/run.sh --reference    the unedited RTL, which must pass every run
# A copy that passes every run, a patch that does not apply and a build that fails all fail the script.

set -u

cases=tests/cases/bench_faults
work=${BUILD:-build}/bench_faults

fail() {
  echo "bench_faults: $*" >&2
  exit 2
}

[ -f design.json ] || fail "run from the project's root"
command -v verilator > /dev/null || fail "no verilator"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# ----------------------------------------------------------------------------
# Runs and sources from design.json
# ----------------------------------------------------------------------------
mapfile -t runs < <(python3 -c 'import json; [print(r) for r in json.load(open("design.json"))["bench"]["plusargs"]]')
mapfile -t sources < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["files"]]')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
[ "${#runs[@]}" -gt 0 ] || fail "design.json lists no bench run"
for source in "${sources[@]}"; do
  case "$source" in
    rtl/*) ;;
    *) fail "design source $source is outside rtl/" ;;
  esac
done

# ----------------------------------------------------------------------------
# One copy: build and every run; prints the failing runs and lines
# ----------------------------------------------------------------------------
run_copy() {
  local name=$1 patch=$2 folder=$work/$1
  local failed=0 total=0
  rm -rf "$folder"
  mkdir -p "$folder"
  cp -r rtl "$folder/rtl"
  if [ -n "$patch" ]; then
    patch -p1 -s -d "$folder" --no-backup-if-mismatch < "$patch" > "$folder/patch.log" 2>&1 \
      || { cat "$folder/patch.log" >&2; fail "$patch does not apply"; }
    git diff --no-index --quiet rtl "$folder/rtl" && fail "$patch changes nothing"
  fi

  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
    --x-initial unique --x-assign unique -j 4 --build-jobs 4 \
    --top-module tracker_tb -Mdir "$folder/obj" -o bench \
    "$srams"/RM_IHPSG13_1P_256x16_c2_bm_bist.v "$srams"/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
    "$srams"/RM_IHPSG13_1P_256x64_c2_bm_bist.v "$srams"/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    tests/scan/sg13g2_slgcp_1.v "${sources[@]/#/$folder/}" tb/tracker_tb.sv \
    > "$folder/build.log" 2>&1 || fail "$name: build failed, see $folder/build.log"

  for plusargs in "${runs[@]}"; do
    local label=${plusargs//+/}
    label=${label// /,}
    local log=$folder/run.$label.log
    total=$((total + 1))
    # shellcheck disable=SC2086
    timeout 120 "$folder/obj/bench" +verilator+seed+1 $plusargs +period_ns=$period > "$log" 2>&1
    # Verilator's own report lines follow the bench's last line
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [ "$last" != "BENCH PASS" ] || grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log"; then
      failed=$((failed + 1))
      echo "$name: FAIL $label"
      grep -E 'BENCH FAIL|%Error|Assertion failed' "$log" | head -n 5 | sed 's/^/    /'
      grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log" || echo "    last line: $last"
    fi
  done
  echo "$name: $failed of $total runs failed"
  copy_failed=$failed
}

# ----------------------------------------------------------------------------
# Reference or fault copies
# ----------------------------------------------------------------------------
if [ "${1:-}" = --reference ]; then
  run_copy reference ""
  [ "$copy_failed" = 0 ] || { echo "bench_faults: the unedited RTL fails $copy_failed runs"; exit 1; }
  echo "bench_faults: the unedited RTL passes every run"
  exit 0
fi

if [ $# -gt 0 ]; then
  patches=()
  for name in "$@"; do
    patches+=("$cases/$name.patch")
  done
else
  patches=("$cases"/*.patch)
fi
[ -f "${patches[0]}" ] || fail "no patch in $cases"

status=0
for patch in "${patches[@]}"; do
  [ -f "$patch" ] || fail "no patch $patch"
  name=$(basename "$patch" .patch)
  run_copy "$name" "$patch"
  if [ "$copy_failed" = 0 ]; then
    echo "bench_faults: $name passes every run"
    status=1
  fi
done
[ "$status" = 0 ] && echo "bench_faults: every copy fails at least one run"
exit $status
