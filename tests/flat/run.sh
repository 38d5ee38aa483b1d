#!/bin/bash
# ============================================================================
# run.sh : flat timing in both modes at three corners
# ============================================================================
# Usage: tests/flat/run.sh OUT TOP_STEM PARTITION_STEM
# A stem names STEM.v and STEM_slow.spef, STEM_typ.spef, STEM_fast.spef.

set -u
cd "$(dirname "$0")/../.."

out=${1:?output folder}
top=${2:?top stem}
partition=${3:?partition stem}
mkdir -p "$out"

# ----------------------------------------------------------------------------
# One session a mode and corner
# ----------------------------------------------------------------------------
failed=()
for mode in func shift; do
  for corner in slow typ fast; do
    liberty=LIBERTY_$corner
    name=CORNER_$corner
    role=ROLE_$corner
    report=$out/${mode}_${!name}.txt
    rm -f "$report" "$out/${mode}_${!name}_clock.txt" "$out/${mode}_${!name}_ports.txt"
    LIBERTY="${!liberty}" SIGNOFF_MODE=$mode SIGNOFF_CORNER="${!name}" SIGNOFF_ROLE="${!role}" \
      TOP_NETLIST=$top.v TOP_SPEF=${top}_$corner.spef \
      PARTITION_NETLIST=$partition.v PARTITION_SPEF=${partition}_$corner.spef \
      DESIGN_NAME=$(basename "$top") SDC_FILE=constraints/$(basename "$top")_$mode.sdc REPORT_DIR="$out" \
      timeout 1500 sta -no_splash -exit tests/flat/flat_timing.tcl > "$out/${mode}_$corner.log" 2>&1
    status=$?
    if [ $status -eq 0 ] && grep -q '^PASS' "$report"; then
      grep '^PASS' "$report"
    else
      failed+=("$mode $corner")
      grep -h '^FAIL' "$report" 2>/dev/null || echo "FAIL flat timing $mode $corner: $(tail -n1 "$out/${mode}_$corner.log")"
    fi
  done
done

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if [ ${#failed[@]} -ne 0 ]; then
  echo "FAIL flat_timing: ${failed[*]}"
  exit 1
fi
echo "PASS flat_timing: setup and hold met and boundary nets whole in both modes at three corners"
